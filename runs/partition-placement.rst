============================
Partition, first placements
============================

The first draft of the partition's RTL (run ``rtl0``, 256 entries) was placed on the designed
floorplan at 1.111 ns and missed by 34 ps after detailed placement. The worst path ran from the
RX checker's received count to the ack-and-replay window count of another link::

    Startpoint: g_link[1].u_rx_check/received_count[4]$_SDFF_PP0_
    Endpoint: g_link[3].u_ack_replay/window_count[7]$_SDFF_PN0_
                                    -34.40   slack (VIOLATED)
    tns max -172.40

The RTL as first committed (``65d1739``) registers the decisions that feed wide reductions: the
credit, queue and window-full flags of the TX arbiter, the receiver's advance decision, the
received-any and busy-any flags, the NACK offsets and the timer's slow flag. The draft of run
``rtl0`` was not kept, so the change between the two is not recorded path by path. On the same
floorplan the committed RTL met the period (run ``base-256``)::

    wns max 0.00
    worst slack max 0.91
    core_clk period_min = 1110.09 fmax = 900.83

At 160 entries the die was narrowed from 160.92 to 154.44 um to hold 53% (run ``base-160``:
53.2%, WNS 0, worst slack +3.3 ps). Its slowest paths, from a receiver's ``init_sent`` to ack and
replay's ``goback_seq``, ``backoff_count`` and ``window_full``, run about 27 levels at +3 to
+14 ps, deeper than the RTL's budget of 18 to 22 levels, and will be the first to fail once the
clock tree is built.

Before the die change, on commit ``8daced7`` (run ``ci-8daced7``, the flow lane of a CI run), the worst
path is from a receiver's init flag to the go-back register of ack and replay, with 1.5 ps to
spare::

    Startpoint: g_link[3].u_rx_check/init_sent$_SDFFE_PN0P_
    Endpoint: g_link[3].u_ack_replay/goback_seq[2]$_DFFE_PP_
                                      1.53   slack (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Utilisation
   * - ``rtl0``
     - -34.4
     - -172.4
     - 52%
   * - ``base-256``
     - 0.0
     - 0.0
     - 53%
   * - ``ci-8daced7``
     - 0.0
     - 0.0
     - 51%
   * - ``base-160``
     - 0.0
     - 0.0
     - 53.2%

These are ideal-clock figures. The margin is thin, so the clock tree and routing will need the
repair hooks, and the 5 ps of extra hold inside a block that flat timing shows is not yet
reserved. Nothing past detailed placement was run.
