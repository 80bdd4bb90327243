====
Runs
====

Each row is one flow run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 33 ps setup uncertainty, as the flow's report after detailed placement
gives it, with ideal clocks. Hold, overflow and DRC come with the clock tree and routing, which no
run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells (synthesis)
     - Utilisation
   * - ``rtl0``
     - first RTL draft, before ``65d1739``
     - partition, 256 entries
     - detailed placement
     - -34.4
     - -172.4
     - not run
     - not run
     - not run
     - 29,730
     - 52%
   * - ``base-256``
     - ``65d1739``
     - partition, 256 entries
     - detailed placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 32,760
     - 53%
   * - ``w160``
     - ``65d1739`` with 160 entries
     - partition, 160 entries
     - global placement
     - not read
     - not read
     - not run
     - not run
     - not run
     - 29,791
     - 51%
   * - ``top-base``
     - ``5ef25aa``, partition views at 256 entries
     - top
     - detailed placement
     - -36.7
     - -265.5
     - not run
     - not run
     - not run
     - 31,136
     - 68%
   * - ``ci-8daced7``
     - ``8daced7``
     - partition, 160 entries
     - detailed placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 29,791
     - 51%

   * - ``base-160``
     - ``8daced7`` with the partition die recomputed for 160 entries
     - partition, 160 entries
     - detailed placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 29,791
     - 53.2%
   * - ``top-160``
     - as ``base-160``, with the top's port-register fence
     - top, on the ``base-160`` views
     - detailed placement
     - -30.3
     - -96.5
     - not run
     - not run
     - not run
     - 31,136
     - 66.3%

Records:

* `Partition, first placements <partition-placement.rst>`_
* `Window size against the planned cell count <window-size.rst>`_
* `Top, first placement <top-placement.rst>`_
* `CI flow lane order <ci-flow-order.rst>`_
