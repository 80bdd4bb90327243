Top testbench over other seeds
==============================

The top's bench runs each test with seed 1. A sweep of seeds 1 to 20 was run on three tests,
``core_reset``, ``dead_link`` and ``dead_link +returns=1``, on three copies of the RTL: that of
commit ``d6dd532``, which run ``r2`` builds, and two versions of the partition's crossbar queue
with an input stage (section Partition push path below, trial branch ``push-stage``). The sweep ran
the bench binary that ``signoff`` builds, with ``+seed=N`` and debug displays behind plusargs
that are not part of the project. Every run ended with a verdict of the bench; no RTL assertion
fired. Coverage, mutants, gate simulation and the partition's bench were not run in the sweep.

Failures out of 20 seeds:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``core_reset``
     - ``dead_link``
     - ``dead_link +returns=1``
   * - ``d6dd532``
     - 4 (seeds 9, 10, 15, 19)
     - 4 (seeds 9, 13, 15, 20)
     - 8 (seeds 2, 5, 9, 10, 11, 12, 14, 17)
   * - queue with input stage
     - 7
     - 0
     - 5
   * - queue with input stage, room also on a pop
     - 7
     - 5
     - 3

Seed 1, the bench's, passes on ``d6dd532`` and on the input stage. The variant whose room also
counts a pop fails all three at seed 1, which is how the sweep began.

Causes, traced on the variant at the seeds named:

* ``core_reset`` (seed 1), a fault of the testbench. A far-end grant (link 8, queue 3458,
  amount 1, seq 161) is lost in the bank at a core reset, which the specification allows, and
  its record is marked uncertain. A later grant with the same link, queue and amount (seq 449)
  is reported once on ``qm_gnt``, but the bench's grant matcher takes the oldest unmatched
  record, seq 161, and then reports seq 449 as never reported. Matching records that are not
  uncertain first made seeds 1 to 20 pass on the variant.
* ``dead_link +returns=1`` (seed 1), a fault of the testbench. The bank grants exactly the 374
  that were asked for, but the last 11 wait in the bank for a crossbar credit and are computed
  7 cycles before the check. The check waits only for the far end to be quiet for 32 cycles,
  which cannot see an update still inside the engine. Waiting until the grants have arrived
  made seeds 1 to 20 pass on the variant.
* ``dead_link``, TX rate 0.9994 against 1.0 (seed 13), behaviour of the design as specified.
  With the crossbar queue full, the link's expected cell is dropped busy while the link's
  four-entry busy-NACK queue is full, so no NACK is sent, as the specification says, and the
  gap NACK had already gone. The link then waits for the far end's 2,048-cycle timeout. The
  far end's 160-entry window fills meanwhile, the link carries no data, and the partition's TX
  port runs out of cells. No cell is lost; the cost is about 2,048 cycles of one link's
  throughput under sustained overload. Sending the gap NACK again when the expected cell is
  dropped so, or keeping the busy-NACK queue's last entry for the expected cell, would end the
  wait; neither is built, and either changes the message model and the specification.

The two testbench corrections were tried behind a plusarg only and are not in the project's
bench. The stall is listed as a weakness of the design under Closed and open in the README.

Current RTL and testbench
-------------------------

The same sweep ran on commit ``e6cb009`` (RTL of ``4b4b413``, with the gap NACK repeat; a
testbench whose far ends keep the four-NACK rule and whose grant matcher takes a record from
before a reset last), with the bench binary of ``signoff``'s build and ``+seed=N``. Failures out
of 20 seeds:

.. list-table::
   :header-rows: 1

   * - Test
     - Failures
     - Messages
   * - ``core_reset``
     - 0
     -
   * - ``dead_link``
     - 3 (seeds 9, 19, 20)
     - with link 9 dead the TX port carried 0.9969 to 0.9994 cells a cycle, expected 1.0
   * - ``dead_link +returns=1``
     - 9 (seeds 3, 4, 5, 8, 9, 10, 11, 16, 20)
     - link 10 did not settle in the phase of steady requests every 2 cycles (7 seeds), and queue
       1960 granted 248 of the 249 that the far end requested after the link's return (seeds 16
       and 20)

The grant matcher's correction ended the ``core_reset`` failures. The other two were traced on
this commit, ``dead_link`` at seed 9 and ``dead_link +returns=1`` at seeds 3 and 16, with displays
behind plusargs in a copy of the testbench and RTL outside the repository. None of the three
causes is a fault of the design.

* ``dead_link``, TX port short (seed 9), a fault of the testbench. Partition 2's TX sequencer had
  nothing to grant in 5 of the 1,600 measured cycles (10992 to 11342), each time with link 8 at a
  full window, link 11 too from cycle 11148, link 9 in ``init_wait`` and the other queues empty.
  Link 11's far end answered cell 33 with a busy NACK at cycle 9865 while the engine's back-off
  queue held 40, 47, 42 and 44, so the engine ignored it, as the specification says. The far end
  had sent its one gap NACK for 33 at cycle 9838 and sent no other while its expected number
  stayed, so cell 33 waited for the engine's ``TIMEOUT`` of 2,048 cycles and the window filled.
  Link 8 did the same with cell 30. The specification's receiving rule, which both ends run, sends
  the gap NACK once the expected number takes its value and again 65 cycles after each one. The
  far end now follows it.
* ``dead_link +returns=1``, link 10 did not settle (seed 3), behaviour that the specification
  allows. The far end's requests queue behind its window, and its last one, 1524, left at cycle
  17043, about 2,000 cycles after the stream's end. The engine dropped it busy, and the far end
  ignored the busy NACK because four were waiting. No gap NACK follows, since nothing beyond 1524
  was received, so the far end's ``TIMEOUT`` replays it at cycle 19091, and the check had given
  up at 19082, 4,000 cycles after the stream's end. At seeds 8 and 9 the engine held every cell,
  but its last ack (cycle 17815, base 1506) left while the expected number was still advancing by
  16, so 1506 and 1523 to 1531 waited for the same timeout (specification, section Acks and the
  window: the base may have been received, and is then replayed once more). The check now waits
  for the far end to send its last request, and then its ``TIMEOUT`` and 400 cycles.
* ``dead_link +returns=1``, one grant short (seed 16), a fault of the testbench, the one found on
  ``d6dd532``. The port took the check's credit updates at cycle 23616, and bank 0 computed the
  last, a grant of 1 for queue 1960, at 23641, once the link's crossbar credits came back. The
  check compared at 23648, after 32 quiet cycles of the far end, which cannot see a grant still
  inside the engine. The bank had applied requests of 249 and granted 249. The check now waits up
  to 2,000 cycles for the granted totals to reach the requested ones.

The far ends' repeat also removed the timeouts of ``loss``: with seed 1 it counted 9 on
``e6cb009`` and none with the repeat, because every lost cell then had a later cell on its link and
drew gap NACKs until its replay got through, and the run failed its own check::

    BENCH FAIL loss run counted 0 timeouts and 474 replays, expected both

The run now ends with a request of link 5 lost after the drain, with no later cell on the link, so
that only its timeout recovers it. With the credit timer's flag never raised in a copy of the RTL
the run fails there::

    BENCH FAIL link 5 bank 1: 1 expected cells never arrived, first queue 85 kind 1 amount 3 taken at cycle 38668

The corrected testbench over seeds 1 to 20, and ``dead_link`` over 1 to 60, with the bench binary
of ``signoff``'s build:

.. list-table::
   :header-rows: 1

   * - Test
     - ``e6cb009``
     - corrected
   * - ``core_reset``
     - 0
     - 0
   * - ``dead_link``
     - 3 (seeds 9, 19, 20)
     - 1 (seed 4)
   * - ``dead_link``, seeds 1 to 60
     - 10
     - 1 (seed 4)
   * - ``dead_link +returns=1``
     - 9
     - 0

Each corrected check was run on a copy of the RTL with one change, and fails there::

    rtx_ack_replay.sv, every plain NACK ignored, dead_link seeds 1 to 3:
    BENCH FAIL with link 9 dead the TX and RX ports carried 0.9981 and 1.0000 cells a cycle, expected 1.0
    rtx_rx_check.sv, a duplicate sets no pending ack, dead_link +returns=1 seeds 1 and 8:
    BENCH FAIL link 10 did not settle (cycle 19410, phase steady requests every 2 cycles)
    rtx_bank.sv, a deferred request's amount not added to the count, dead_link +returns=1 seeds 1 and 16:
    BENCH FAIL link 10: queue 168 was granted 147 of the 376 that the far end requested after its return, also after a credit update

``dead_link`` at seed 4 fails by one cycle: partition 2's TX sequencer had nothing to grant at
cycle 10341, with no cell, control cell or replay waiting on links 8, 10 and 11 and link 9 in
``init_wait``. The figure's condition, every TX queue kept busy, cannot hold in a partition with a
dead link, and the three partitions with four live links were never idle, nor were any in 20
seeds of ``workload``. A far end that repeats its gap NACK but sends the first only on the next
cell beyond its expected number passes seeds 1 to 20 and fails the same way at seed 48. The check
was left at 1.0, since a lower figure for that partition does not follow from the specification,
and seed 4 stays listed in the README.

``signoff run --only lock,design,bench`` on the corrected testbench passes 15 of the top's 16
runs and all 15 of the partition's. The top's failing run is ``workload`` with ``bank_load=1``, on
the pending list, whose lowest bank took 0.49762 live updates a cycle between rounds and 0.46490
in a round, against 0.5 and 15/32 (0.49567 and 0.44655 before the far ends' repeat). The runs took 47 s at the top and 52 s at the partition by ``signoff``'s
count, with other jobs on the machine. Coverage, mutants and gate simulation were not run.

Partition push path
-------------------

The trial branch ``push-stage`` puts an input stage register between the receive checkers'
accept and the partition's crossbar queue (``rtx_xb_out_queue``), so that the queue's counters,
write pointer, entry clock gates and per-link-and-bank counts start from registers. A cell in
the stage counts against the queue's room and in the resync guard. Both levels' benches pass on
it with seed 1 (bench figures: RX busy drops 5,564 against 5,416 on ``d6dd532``). The variant
whose room also counts a pop is not used.

The partition was built on the trial branch (commit ``ed17dd8``) with the same flow as run
``r2``, at 8 threads, to judge the stage before any pass of the ECO stage. Worst setup slack at
SS, with the ECO stage's passes of ``r2`` for comparison:

.. list-table::
   :header-rows: 1

   * - stage
     - ``r2`` (``e7c5b59``)
     - trial (``ed17dd8``)
   * - global route, the flow's report
     - -15.0 ps
     - -4.1 ps (TNS -7.1 ps)
   * - routed, before the ECO stage, flow's extraction
     - -30.8 ps (TNS -340.4 ps)
     - -21.0 ps (TNS -249.7 ps)

On the trial's routed partition none of the 20 worst endpoints is a register or clock gate of
the crossbar queue. The worst are ``g_link[0].u_rx_check/init_expired`` (-21.0 ps), the credit
timer's ``flag_valid`` (-17.9 and -15.4 ps) and the write data of ``u_meta_ram0`` (-14.5 ps and
less), the kind of misses that the ECO stage's sizing passes closed in ``r2`` before its push
path remained. Hold was read only at SS (+39.7 ps). The first pass of the ECO stage then
estimated +20.0 ps after its repair, but its detailed route did not converge: 11 violations
(shorts and spacing on M2 to M4) stayed from the 10th round to the 43rd, where the trial was
stopped by hand to free the cores for run ``r2``'s top. Whether the ECO stage closes the trial
without capture-register delay buffers is therefore not known; the route's stuck nets are the
first thing to read on that database.
