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

The grant matcher's correction ended the ``core_reset`` failures. The other two were not traced
on this commit: the second message is the one that the return test's early compare gave before,
and the first and the TX shortfall may have the same cause or a new one, since the far ends now
ignore a fifth busy NACK. They stay listed in the README.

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
