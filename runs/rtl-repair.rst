=====================================================
RTL repair: register writes, the sweep, the crossbar
=====================================================

Three faults found by simulation at the ports were mended in one RTL change (commits ``4cd421f``
to ``de1d0e2``), each with a testbench check that fails on ``3019d58``. The figures below come
from ``signoff run signoff/rtx_top.toml --only lock,design,bench`` in this checkout and in scratch
copies of it, with the testbench named in each line.

Register writes across a core reset
===================================

On ``3019d58`` the registers test's sweep (reset falling 0 to 39.6 ns after ``reg_req``, in
0.45 ns steps) failed from 8.55 to 23.85 ns::

    SCRATCH write of 5c000013 with core_rst_n falling 8.55 ns after reg_req, acknowledged
    15.450 ns after core_rst_n fell, reads 00000000 after the reset, expected the written value

The first repair (``4cd421f``) kept the core side's acknowledge through the reset when it was
high at the reset warning, and wrote the access again. It still failed from 20.70 to 23.85 ns,
where ``reg_ack`` rose up to 3.85 ns before the pin fell and the master took it at its next
``reg_clk`` edge, after the fall: by then the core side had already dropped the acknowledge, so
nothing marked the write. The second (``de1d0e2``) moves the decision to the register side, which
watches for a core reset from capture until three cycles after its acknowledge has fallen and
then asks for the write again without a second ``reg_ack``. Its only failure in the same sweep
was a write acknowledged 5.3 ns before the fall that kept its value, inside the window that the
watch leaves (about six ``reg_clk`` cycles), which the specification now states.

Sweep epoch
===========

On ``3019d58`` the resync_cross test failed with::

    link 6: round 3 sent no resync of queue 96, written in round 1 after its read and skipped by round 2

and the eight words of link 9 whose far end reset in round 2 stayed at 0. With every requesting
word written since the clear resynced each round, both pass.

Crossbar
========

With all four banks loaded at once from the links and the queue-manager port, the lowest bank
applied 0.42942 live updates a cycle between rounds on ``3019d58``. A partition's single
``xb_out`` queue and the top's arrival queues held every cell behind one for a busy bank. With
bank queues and landing slots on credits (``4cd421f``) and the parking queue in the
queue-manager port, the same workload reads:

.. list-table::
   :header-rows: 1

   * - RTL
     - Lowest bank between rounds
     - Lowest bank in a round
   * - ``3019d58``
     - 0.42942
     - 0.40500
   * - ``ffec562``
     - 0.49988
     - 0.46500
   * - ``de1d0e2`` (register timing moves the workload's phases)
     - 0.49471
     - 0.46035
   * - ``de1d0e2``, testbench of ``921499a`` (counted by ``live_updates`` over exact windows)
     - 0.49971 (47,993 of 48,000 in 24,000 cycles, four banks)
     - 0.46595 (37,426 of 37,500 in 20,000 cycles)

The goals are 0.5 and 0.46875, so both still miss. The counts at the ports were off by a few at
the window edges (banks 0 and 3 read 11,998 of 24,000 cycles, bank 3 9,378 of 20,000 in a round),
so the testbench of ``921499a`` takes the four banks' total from ``live_updates`` over windows of
exact length and holds the lowest bank between that total's bounds; the one-bank pipeline phase
reads exactly 0.5 and 0.46875 by the same count. The lowest bank's figure moves by about 0.01
with the random stream of the load (0.4897 to 0.4997 over three timelines of the same RTL). A probe inside the banks (not kept) found each
idle cycle with nothing waiting for the bank: no queue-manager update, and the partitions' queues
for that bank empty. The far ends' windows were full about 37% of the time, while their acks
waited behind busy NACKs in each link's control cell and busy NACKs that found their queue full
were not sent, and the parking queue held ``qm_upd_ready`` low about 20% of the time behind
updates waiting for crossbar credits.

Two trials in scratch copies did not help, and neither is in the RTL:

* bank queues of four in the partition in place of two: 0.48300 between rounds;
* a gap NACK armed again when the expected cell is dropped while the busy-NACK queue is full: it
  fired twice in the run, and the lowest bank read 0.49471 as before.

A second probe counted, in blocks of 4,000 cycles, the cycles in which a bank's intake was open
and the bank took nothing. Between rounds each bank took 1,998 to 2,000 updates a block, and the
few lost slots fell in blocks where a received grant at the head of the chosen landing slot
waited for the bank's full grant queue. In a round most blocks held 1,875 (15/32), and a few
held 1,825 to 1,870 with 23 to 148 cycles in which no partition held a cell for the bank and no
queue-manager update waited for it. A third trial let the bank's round-robin pass over a slot
whose head is a grant while its grant queue is full: those losses went, but on the changed random
stream the supply gaps grew (0.49383 between rounds, 0.46160 in a round), so it is not in the RTL
either. The supply gaps, not any one queue, are what keep the lowest bank below the goals.

A fourth probe (RTL of ``de1d0e2``, the workload's first random stream, not kept) counted in
each partition, for each bank and in blocks of 1,000 cycles, the data cells at the RX pins, the
cells taken into the bank queues and the busy drops, and the cycles with that bank's queue empty.
Over the in-round window (cycles 87,000 to 107,000) the cells for bank 1 took most of every
link, and those for the other banks came too seldom to keep their queues filled:

.. list-table::
   :header-rows: 1

   * - Bank
     - Data cells at the RX pins, four partitions
     - Busy drops
     - Partition-cycles with the bank's queue empty, of 80,000
   * - 0
     - 14,744
     - 8,203
     - 21,903
   * - 1
     - 34,097
     - 27,964
     - 205
   * - 2
     - 13,140
     - 6,593
     - 22,357
   * - 3
     - 12,248
     - 5,701
     - 21,576

In the block ending at cycle 92,000, 666 of the cells at partition 2's RX pins were for bank 1
and 587 of them were dropped, while bank 2 lost 44 slots with no cell and no update waiting.
A busy-dropped cell comes back after the far end's back-off (32 cycles in the testbench's far
ends), so the far ends' windows fill with the unacknowledged cells of the bank that drops most,
their replays take the links, and the new cells for the other banks wait behind the full window.
The queue-manager port cannot fill such a gap: its updates are spread over the four banks and
it takes one a cycle, so an idle bank gets about a quarter of an update a cycle from it, half of
what it can apply. Which bank draws the replays changes with the random stream, which is why the
lowest bank's figure moves by about 0.01 between streams. The engine's queues, credits and
arbiters do not decide this share of the links: the far end's window and its back-off do. A
mend needs flow control per bank on the link, or a sender that does not let one bank's replays
fill its window, which changes the link protocol at both ends and is not built.

A fourth trial, a bank grant queue of four in place of three, changed the random stream again:
0.49350 between rounds and 0.44815 in a round, with supply gaps between rounds as well, so it is
not in the RTL.

With the two rate checks of the workload turned into plain messages in a scratch copy,
``signoff run signoff/rtx_top.toml --only lock,design,bench,coverage,mutants`` on the RTL of
``de1d0e2`` passed coverage (3 of 3 items) and mutants (2 of 2 items, the caught shares at or over
the limits). In this checkout both checks cannot run while the workload
fails.

The figures are listed as misses in the README and in ``signoff/pending``.

Far ends that keep the four-NACK rule
=====================================

The testbench's far ends had queued a replay for every busy NACK. The specification's sender holds
four busy NACKs a link and ignores a further one, and with far ends that do so (a scratch copy of
the testbench, ``TIMEOUT`` 3,000 and ``BACKOFF`` 24 at the far ends, first random stream, RTL of
``d2123d3``) the four-bank load fell:

.. list-table::
   :header-rows: 1

   * - Load
     - Lowest bank between rounds
     - Far ends' windows full
   * - links alone, far ends as before
     - 0.49000
     - 10% of link-cycles
   * - links alone, four busy NACKs a link
     - 0.40 (38,454 updates in 24,000 cycles, four banks)
     - not read
   * - links and queue-manager port, four busy NACKs a link
     - 0.45 (42,864 in 24,000 cycles)
     - not read

The RX checker sent one gap NACK for each expected number. Under the load the cell at the
expected number meets a full bank queue again on its replay, its busy NACK can be the fifth that
the far end holds, and the cell then waited for the far end's 3,000-cycle timeout while the
window filled behind it, so every bank lost that far end's new cells. Three ways of sending the
gap NACK again were tried on the same scratch loads (lowest bank between rounds and in a round):

.. list-table::
   :header-rows: 1

   * - Repeat
     - Links alone
     - Links and port
   * - on each busy drop of the cell at the expected number
     - 0.49742, 0.46730
     - 0.49708, 0.45920
   * - every 128 cycles while the expected number stays
     - 0.49558, 0.46545
     - 0.48812, 0.44980
   * - every 64 cycles while the expected number stays (``4b4b413``, 65 cycles apart at the pins)
     - 0.49754, 0.45670
     - 0.49412, 0.46000

All three end the collapse, and their differences lie within the spread that any change to the
RTL's timing gives the random stream (about 0.01). The repeat on each busy drop replays the cell
at once, past the far end's back-off, as often as the bank refuses it, so the RTL repeats every
64 cycles, which also recovers a lost gap NACK or replay.

What the far ends generate bounds each bank
===========================================

The remaining shortfall does not come from the engine's queues. On a link that runs full, every
cell sent is either accepted or dropped, and every drop comes back once as a replay, so the far
end's new cells equal the cells that the engine accepts; the window bounds what the far end
holds outstanding. Over a long window each bank therefore applies no more received updates than
the far ends generate for it, and the four banks' total is the far ends' total. A scratch
probe (links alone, four busy NACKs a link, RTL with the repeat) counted the requests that the
far ends generated for each bank:

.. list-table::
   :header-rows: 1

   * - Bank
     - Generated, 25,642 cycles between rounds
     - Applied, 24,000 cycles between rounds
   * - 0
     - 12,751
     - 11,914
   * - 1
     - 12,667
     - 11,864
   * - 2
     - 12,848
     - 11,999
   * - 3
     - 12,828
     - 12,002

The bank that the far ends chose least is the bank that applied least, and the two banks that
drew the most applied 0.5 a cycle. Every bank is either busy every other cycle or takes all
that arrives for it. The far ends choose a bank at random, so a bank's share of 48,000 updates
varies by about 95 (one standard deviation), and the lowest of four falls about 100 short of
12,000, 0.4959 a cycle, whatever the engine's queues or arbitration. The queue-manager port adds
nothing to this bound, since it offers one update a cycle spread over the four banks at random,
and the links carry the rest.

The testbench of ``cd42bd8`` keeps the specification's four-NACK rule in its far ends and has them
repeat their own gap NACK as the engine does, runs the four-bank load with the far ends at
``TIMEOUT`` 3,000 and ``BACKOFF`` 24, and prints each bank's generated count. On the RTL of
``4b4b413`` (seed 1):

.. list-table::
   :header-rows: 1

   * - Bank
     - Between rounds: applied, of which queue manager, received, generated
     - In a round: applied, of which queue manager, received, generated
   * - 0
     - 11,989; 4,715; 7,274; 7,221
     - 9,361; 3,678; 5,683; 5,597
   * - 1
     - 11,983; 4,863; 7,120; 7,131
     - 9,377; 3,677; 5,700; 5,791
   * - 2
     - 11,973; 4,787; 7,186; 7,249
     - 9,363; 3,692; 5,671; 5,615
   * - 3
     - 11,943; 4,718; 7,225; 7,168
     - 9,298; 3,661; 5,637; 5,680

The lowest bank reads 0.49762 between rounds and 0.46490 in a round (0.49225 to 0.49421 and
0.45780 to 0.46125 on seeds 2 to 4), about at the bound in both: the four banks applied 47,888 of
48,000 and 37,399 of 37,500. On the testbench of ``00a0cab``, whose far ends sent one gap NACK for
each expected number, the lowest bank had read 0.49567 and 0.44655, and in a round the four banks
applied only 36,442. There a cell that the engine sent waited at the far end for the engine's
timeout whenever the engine ignored a fifth busy NACK from the far end (``runs/bench-seed-probe.rst``
traces one such wait), and with the far ends' gap NACK repeated as the specification says the
shortfall below the bound is gone. The rate goals are listed in ``signoff/pending`` with these
figures.

A check that every bank applies at least its goal or all that the far ends generated for it, less
what can be in flight, was tried and is not in the testbench: with the far ends' windows closing
the loop, a bank that skipped up to eight intake cycles in 64 in a scratch copy lowered what the
far ends numbered for every bank and stayed within the slack, so the check could not fail.

An even four-bank load
======================

The testbench of ``8c62791`` loads the four banks evenly. Each link carries six granting queues
(credit 0) and two requesting queues in each bank, each far end numbers its new requests for the
four banks in turn on a random queue of the link and bank, and the queue manager offers an update
every cycle, taking the banks in turn: requests on the requesting queues and credits of 0 to 12
on the granting queues. The framers return TX credits at once, and ``SWEEP_INTERVAL`` is 26,000
after a core reset, so that the 22,000 cycles between rounds come before the first round. Each
bank is counted at the pins, and ``live_updates`` counts the four together at the banks over the
nearest window that two register reads can bound exactly (22,009 and 19,215 cycles).

.. list-table:: RTL of ``4b4b413``, lowest bank
   :header-rows: 1

   * - Seed
     - Between rounds, pins
     - ``live_updates`` between rounds
     - In a round, pins
     - ``live_updates`` in a round
   * - 1
     - 0.49995
     - 44,018 of 44,018
     - 0.46854
     - 36,009 of 36,028
   * - 2
     - 0.49941
     - 44,012
     - 0.46792
     - 35,994
   * - 3
     - 0.49986
     - 44,015
     - 0.46797
     - 36,000
   * - 4
     - 0.50000
     - 44,018
     - 0.46818
     - 36,011

With the queue-manager port idle the banks' counter reads their full rate on every seed (44,020
in 22,009 cycles and 36,028 in 19,215), and the lowest bank at the pins reads 0.49991 to 0.49995
and 0.46865, an update or two short by the cells in flight at the window's edges. Both goals still miss, and they stay in ``signoff/pending`` with the seed 1 figures.

A scratch copy of the testbench counted, for each bank and cycle of the round's load (22,836
cycles), whether the bank's SRAM was idle and what its intake served. On seed 1 the SRAMs of banks
0 to 2 worked in every cycle and bank 3's was idle in 7, while the four banks served 16 owed
grants (3, 6, 5 and 2). Each owed grant takes a read and a write, so 16 of them and 7 idle cycles
make up the 19 updates that ``live_updates`` lacks. The owed grants come from received requests
whose grant was deferred for lack of a crossbar credit once the queue manager's credit updates had
given their words credit, and the sweep's reads find them, as the specification's deferred-grant
rule says. Between rounds the banks served no owed grant, and the 6 updates that seed 2 lacks fall
in cycles in which no waiting update could be taken: no update was offered to the bank, or the
queue manager's update waited for a crossbar credit while the crossbar's cell waited for room for
its grant. The budget of 15 live updates a frame in a round leaves no cycle for owed grants, so a
round in which the sweep finds deferred grants reads below it by the number of those grants.

The top on the new RTL, run ``t16``
===================================

Before ``r3`` reached the top, the top alone was built to global route in a scratch build of
commit ``2ebbc31`` (the top's RTL as at ``de1d0e2``), on timing views and an abstract written
from ``r3``'s routed partition before its ECO stage, one corner a session. The figures are the
flow's estimates at SS:

* after placement's repair, setup +0.1 ps, from -120.3 ps before it at an ``xb_out_credit``
  register of the crossbar and 720 endpoints;
* after the tree's repair, -11.1 ps at an enable of a queue-manager update queue's clock gate
  (six endpoints, -37.7 ps in all), with 4,169 hold buffers, most on scan inputs;
* after global route's setup repair, +0.02 ps; its hold repair then added 1,287 buffers;
* no overflow on any layer (M2 19.6% used).

The crossbar's landing slots and the parking queue cost the top no closure problem at these
stages. The picture is the global-routed top (nets hidden): the four banks' logic sits beside
their state SRAMs at the left, the partitions at the right.

.. image:: img/rtx_top_grt_t16.png
