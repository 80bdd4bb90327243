============================
rtx engine verification plan
============================

The engine is verified at four levels: a self-checking top-level testbench written from the
specification, Murphi models of the link protocol and of the pipelines that read state and write
it later, a few scripts of the project's own, and the sign-off command at each level. Results are
recorded in ``runs/`` and in the README.


Testbench
=========

The testbench ``rtx_tb`` instantiates ``rtx_top`` as ``dut`` and is written from the
specification and the interface manual, not from the RTL, by someone other than the RTL's author.
It drives the ports only and does not reach inside the design. A reference model of the bank
operations predicts the state of every queue. Each of the 16 links has a behavioural far end that
keeps its own state across the design's resets, runs the full link protocol with its own window,
acks, NACKs, replays and link-init, and can lose or delay cells in either direction. Like the
engine's sender, it holds at most four busy NACKs a link while their back-off runs and ignores a
further one, leaving that cell to its timeout, and it counts the busy NACKs that it ignores. Like
the engine's RX checker, it sends a gap NACK once its expected number takes its value and again 65
cycles after each one while cells beyond that number are held. The design stands once in the
bench, so the far end also takes the place of the second engine of a link. It keeps its own
outstanding count of every queue, sends the resyncs of its own sweep when a run asks for them, and
can be held down, so that it neither answers nor sends.

The scoreboard checks at least the following:

* every request and grant cell caused by the queue manager reaches the far end exactly once per
  sequence number, with the amount that the model predicts,
* every grant sent by a far end and acknowledged by the design appears once on ``qm_gnt`` with
  the model's queue, amount and balance, except one held in the design at a core reset, which may
  be lost or appear twice and is matched only after the later grants of its queue and amount,
* every resync of the design that its far end would apply under the resync rule carries exactly
  the far end's own count of the queue, unless a clear, a core reset, a failed link or a cell or
  resync made up by the run has changed the count at one end only,
* register reads return the written or reset values, and counters the events that the bench
  caused,
* the port rules of the interface manual, including credits, ready after reset and the transfers
  around each reset.

The partition is tested where it stands, through the top. Each run ends with ``BENCH PASS`` or
``BENCH FAIL`` and a reason. The runs are twelve at each level, and are meant to take under 40
seconds together, because gate simulation and mutants repeat them. A run is named by its ``test``
argument. ``loss`` runs with seed 1 and a sweep round, and ``dead_link`` runs twice, the second
time with ``returns=1``. The top's sign-off runs ``workload`` with ``bank_load=1``, which adds the
bank load as its last phase. The bank rates are figures of the top's four banks, so the partition's
sign-off runs ``workload`` without it.

On the testbench of commit ``f7e5cb0`` and the RTL of ``4b4b413``, in ``signoff``'s bench build at
four threads, the top's eleven passing runs took 43 to 45 seconds together by Verilator's own
count. ``workload`` with the bank load stops on its rate check before Verilator reports its time,
and took 11.7 seconds when timed alone outside the tool, so the twelve take about 56 seconds, over
the 40 seconds that ``signoff`` asks of a bench. The longest runs are ``registers`` (9.7 seconds
for 94 us simulated, most of it the banks' clear after each of its 16 core resets),
``resync_cross`` (9.0 seconds) and ``dead_link`` (6.4 seconds).

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - sustained traffic on every port, the throughput figures of the specification, section
       Throughput, other than the two bank rates, a sweep round with updates placed on the
       sweep's slot, every requesting end's word written before its read resynced, skipped or
       voided, each bank with queue-manager updates and received cells both waiting, which must
       take one of each in four cycles, the one-bank pipeline rates, and the activity for power
   * - ``workload``, ``bank_load=1``
     - as ``workload``, then a core reset, the four-bank load described below and a drain. The
       load gives the bank rates (``bank_update_rate`` and ``bank_update_rate_in_sweep``, the
       lowest bank at least 0.5 between rounds and 15/32 in a round). Both rates are checked
       last, after the drain's checks and the figures. Without ``bank_load=1`` the run prints
       neither rate and checks neither
   * - ``loss``
     - random loss both ways with NACKs, timeouts and replays, with an exact scoreboard, and with
       a round the ``sweep_cycles`` figure under loss. Last, after the drain, a request of link 5
       is lost with no later cell on the link, so that only its timeout recovers it
   * - ``latency``
     - in every partition, a received grant for bank 0 behind requests for the other banks, which
       may take at most three cycles more from the RX pins to ``qm_gnt`` than on an idle
       partition, then NACK at the RX pin to the replayed cell at the TX pin
       (``nack_replay_cycles``), busy back-off, timeouts, window slots retired and reused while their timeouts are in flight,
       ack merging, a TX port kept busy by all three classes, and acks of four links released
       together by the framer's credits, which must leave round-robin from the link after the
       one that sent the group's last control cell
   * - ``backpressure``
     - gaps on ``qm_upd_valid``, framer credits and ``qm_gnt_ready`` withheld, a full window on
       one link, sequence wrap past 4,095, the retry limit, replays of a failed link at least
       ``8 * TIMEOUT`` apart, discards for the failed link, and its recovery with the repair of
       the discarded requests
   * - ``core_reset``
     - a core reset alone in mid-traffic, transfers offered around assertion and release, an
       access on every port in the first cycle after the reset ends, a register write held
       across the reset, link realignment, busy NACKs held in the RX checkers of links 0 and 2
       while the links have no TX credit (all four of each link must leave within 30 cycles of
       the credits' return, and none after a far-end link-init request or a core reset that comes
       first), then register resets alone in mid-traffic with the core domain running throughout
   * - ``registers``
     - the register map, read-clear counters and the events that they count, writes across a
       core reset whose pin falls 0 to 59.4 ns after ``reg_req`` in 0.45 ns steps (a write whose
       ``reg_ack`` the master takes after the fall must keep its value, one taken well before must
       not), writes acknowledged after the first of two core resets that fall 24.25, 30 and 40 ns
       apart, which must keep their value with one ``reg_ack`` each, writes whose ``reg_ack``
       comes about 14 ns into a core reset of exactly 80 ns, with ``reg_rst_n`` low for four
       cycles from 1.3 to 35.8 ns after that ``reg_ack`` or not at all, which must read back the
       written value once ``qm_upd_ready`` is high again (``SCRATCH`` at eleven offsets, each
       other read-write register at one). In these writes ``reg_rst_n`` rises 15 to 48 ns before
       ``core_rst_n``, and one that rises later than the interface manual allows (table
       Registers and resets) fails the run as a case set up wrongly. The run also checks
       ``sweep_rounds`` counted when a round ends, resyncs that meet at each crossbar output toward
       a partition leaving it round-robin, grant words held in all four banks leaving on ``qm_gnt``
       round-robin, grants of several partitions held in front of each bank reaching it
       round-robin, resyncs of link 2 that must all leave while link 1 of the same partition
       accepts grants for bank 3, and resyncs voided on two links while their far ends send grants,
       on one of them with received resyncs that the rule drops
   * - ``held_acks``
     - one link's acks held while the other links, the update port and the sweep run, with
       grants deferred and resyncs skipped for the held link
   * - ``busy``
     - ``qm_gnt_ready`` low for 10,000 cycles, busy NACKs, and no entry at its retry limit
   * - ``protocol``
     - the resync rule at the engine's RX side, far-end link-init with cells unacknowledged,
       link-init after an ack map, stale init replies, a TX credit count that saturates, and a
       busy NACK for the cell at the expected number that the far end ignores. There the cell at
       link 9's expected number is lost on the wire, the next four meet a full queue toward bank 1
       and fill the far end's back-off queue, and a cell for bank 2 then draws a gap NACK whose
       replay meets the full queue again. Bank 1 is freed once the far end has ignored that busy
       NACK, and the cell must be accepted within 64 cycles and one round trip, where the far
       end's ``TIMEOUT`` is 3,000
   * - ``resync_cross``
     - the message model's counterexamples F1 and F2, with the engine's round running and the far
       end sending resyncs, and the sweep's repeat of a resync skipped in its only due round and
       its repair of words whose far end reset two rounds after they were written. F2: three grants
       of link 0's far end are accepted and acknowledged, then held on their way to banks 1, 2 and
       3 behind grants that cannot reach ``qm_gnt``, while the sweep reads their words. The grant
       for bank 1 waits in the top's landing slot, and those for banks 2 and 3 in partition 0's
       queues toward their banks. No resync of the link may leave, the first is skipped and the
       other two are voided, and the holding grants count in ``excess_grants``. F1: the engine's
       request (the model's own case), its grant from a credit update and its grant answering a
       far-end request are each applied but held unnumbered for lack of a framer credit, while the
       far end's resync arrives with the stamp and peer number that the RX checker accepts. All
       three must be dropped and counted in ``resyncs_dropped``, and later grants show the counts
       kept. Last, a grant of link 11 for bank 1 waits in partition 2's queue to the banks, behind
       grants of link 10 that bank 1 cannot take, for longer than the TX sequencer's guard. Link
       10's far end sends nothing from its first busy drop until that grant is in, so that a replay
       on a gap NACK cannot take its place. It leaves the queue shortly before the sweep reads a
       word of link 11 in bank 0, whose resync must be sent, because no cell of the link for bank 0
       is held or on its way
   * - ``dead_link``
     - the far end of link 9 never answers link-init, with ``RETRY_LIMIT`` 7 and ``TIMEOUT``
       1,200 written during the banks' clear. The framer returns the link's TX credit 40 cycles
       after each init request has waited ``TIMEOUT``, so every request is due before it can
       leave. The requests must leave as their credits return, the link is marked failed when
       its seventh request has waited ``TIMEOUT`` and its waiting updates then leave the update
       port, and no cell but an init request is sent on it.
       Requests and credit updates for the failed link change their queues, which grants on
       link 10 then show, ``down_discards`` and ``link_failures`` are read and compared, and the
       other 15 links hold the throughput targets (``tx_cell_rate``, ``rx_cell_rate``,
       ``bank_update_rate`` with requests for all 16 links, ``bank_update_rate_in_sweep`` and
       ``sweep_cycles``)
   * - ``dead_link``, ``returns=1``
     - as ``dead_link`` up to the failure, with TX credits as usual, on link 10 with
       ``RETRY_LIMIT`` 2, with one word of bank 1 requested and then cleared while the link is
       failed, so that its entry goes and no repair of it may follow. Before the return, bank
       1's return list is filled with 16 words, 12 of them discarded twice, bank 0 lists first a
       word that moves to link 11 and holds 14 words, the fourth discarded again once the
       fourteenth is listed, and bank 2's list is filled with 16 words. A sweep round is started
       while the link is failed. The far end comes up with its own link-init in mid-run, timed
       from the resync of a word of link 2 so that the round reads a word of bank 3 that is owed
       a grant about 40 cycles after the return, and the engine's first repair is lost on the
       wire. The failed flag clears, the two cells queued before the failure and the deferred
       grants are sent, the three grants owed in bank 3 in the order in which the round reads
       their words, and every queue whose count changed while the link was failed must be
       repaired, to the engine's count, before a new cell of the link from a queue-manager
       update reaches the far end. The lost repair must be replayed from the window. While the
       link is held, the far end sends requests for two queues of bank 3 that the engine grants,
       each with a credit of 40 from an update taken while the link was failed. They are sent
       once bank 3's repairs have left the TX pins, and its owed grant as well or 16 cycles
       have passed since the word's read, because a request that finds both of the bank's
       credits for the link taken is deferred under any rule. They must reach the engine at
       least 32 cycles before the last repair leaves. Each request, and
       the word owed a grant that the round reads in the hold, must be answered with a grant
       numbered before the last repair, and ``grants_deferred`` must not count the requests,
       because the hold keeps back only the link's queue-manager updates (design review,
       finding S4). The hold is checked once the last repair has arrived, and the other checks
       at the end of the return. The link then fails twice more in mid-run, and after each
       return the far end sends requests into bank 0 while the bank's repairs are due, as
       described below

The two later failures of ``dead_link`` with ``returns=1`` lose the engine's cells of link 10 on
the wire until the window's head reaches ``RETRY_LIMIT`` 2 at ``TIMEOUT`` 150. Discarded requests
then list 14 words of bank 0, and the link returns when the head's next replay reaches the far
end. From that replay on, the far end sends requests for eight queues of bank 0, each credited
with 2,000, for 3,000 cycles: one every second cycle after the first of these returns and one
every third cycle after the second. Six updates of the link for bank 2 are offered once
``LINK_FAILED`` has cleared, so that the held updates fill the bank's queue in the queue-manager
port and the first update taken after that marks the end of the hold. The far end's requests
queue behind its window well past the 3,000 cycles, and its last cell can be left to its own
``TIMEOUT``, so the checks that need a quiet link wait until it has sent its last request and then
up to its ``TIMEOUT`` and 400 cycles. The checks are these.

.. list-table::
   :header-rows: 1

   * - Check
     - Covers
   * - at least 300 / N - 10 of the far end's requests, at one every N cycles, reach the engine
       in the 300 cycles after the return
     - the case itself: the requests arrive while the bank's repairs are due
   * - each of bank 0's 14 repairs leaves the TX pins within 300 cycles of the return
     - design review, finding S9: a due repair takes its link's returning credit ahead of a
       received request, and the pick is void only after compute stages that change the list.
       300 cycles is the wait that the fix of S9 is expected to give, and it is to be confirmed
       on that RTL
   * - a held update of the link is taken within 150 cycles after the last repair leaves the TX
       pins
     - design review, finding S8: the hold ends on each bank's count of the credits that were
       out at its last repair, so the grants that the far end's requests draw after it do not
       lengthen the hold
   * - every repair reaches the far end before the cell of any update taken after the return
     - the hold, which numbers every repair ahead of the link's new queue-manager cells
   * - the requests that drew no grant of their own are counted in ``grants_deferred``, and at
       most as many more as there were owed grants of the sweep among the grants (``sweep_grants``
       bounds them)
     - a received request without a reply credit has its grant deferred and counted, and every
       other request draws exactly one grant. The round is still running at the check, so the
       far end's grants are counted before the counters are read, to avoid counting an owed
       grant that arrives during the reads without its ``sweep_grants`` event
   * - a credit update of 0 for each queue then brings its granted total to the far end's
       requested total within 2,000 cycles
     - no received request is lost, and a deferred amount stays outstanding until it is granted

The four-bank load of ``workload`` loads all four banks evenly at once. It starts with a core
reset and writes 26,000 to ``SWEEP_INTERVAL`` once ``qm_upd_ready`` has risen, so the first round
starts 26,000 cycles after the banks' clear. A round lasts 32,768 cycles, so later rounds follow
back to back, and the load is measured between rounds before the first one starts. Every link
must be up, with its link-init exchange done, before the load begins. The framers return each TX
credit in the cycle after its cell, with a buffer of 255 cells, and the wire takes 2 cycles each
way. The far ends run at ``TIMEOUT`` 3,000 and ``BACKOFF`` 24, and each holds four busy NACKs a
link and ignores a further one, as the engine's sender does.

Each link has 24 granting queues, which start with no credit, and 8 requesting queues. Six
granting and two requesting queues of each link lie in each bank. Each far end numbers its new
requests for the banks in turn (0, 1, 2, 3, 0 and so on), each on a random granting queue of its
link and that bank, as fast as its window and its RX credits allow, and the cells that the banks
cannot take draw busy NACKs. With ``update_port=1``, the default, the queue manager also offers
an update every cycle and takes the banks in turn. Four updates in ten are requests of 1 to 16 on
the requesting queues, which the far ends answer with grants, and the rest are credit updates of
0 to 12 on the granting queues. With ``update_port=0`` the update port stays idle and the far ends
alone load the banks. The top's sign-off runs the load with the update port on.

Live updates are counted for each bank over 22,000 cycles from 3,000 cycles after the clear, and
over 600 whole frames of 32 cycles (19,200 cycles) from 200 cycles after the round starts. A
queue-manager update counts at its handshake and a received cell at the time that its accepted
copy was at the RX pins, so cells in flight at a window's edges count by their time at the pins.
Each rate is the lowest bank's count divided by the window's cycles. ``live_updates`` counts the
four banks together at the banks over 22,009 and 19,215 cycles from the same starts, the shortest
windows at least as long whose ends two counter reads can meet exactly, and the count at the pins
over the same windows must match it within 0.1% and 16. ``SWEEP_STATUS`` must show no round at
the end of the first window and round 1 running at both ends of the second. For each bank and
window the run prints the updates from each source, the request and grant cells that the far ends
numbered for the bank and the busy NACKs of its cells that they ignored.

The runs ``resync_cross`` and ``dead_link`` were also built against the RTL of commit
``0e1da63``, before the resync fences and the failed-link handling, with the testbench of that
time, whose dead link was link 8. Both fail there, on the cases that they were written for::

    BENCH FAIL link 0: resync of queue 257 applied at the far end carries 3, the far end holds 1 (cycle 2832, phase accepted, not applied)
    BENCH FAIL link 8 not marked failed within 3,000 cycles, with 5 link-init requests unanswered

The gap NACK's repeat was checked on two changed copies of the RX checker. With the RX checker
of commit ``efbd1a1``, which sent one gap NACK for each expected number, ``protocol`` fails on its
case of the ignored busy NACK, where the cell waits for the far end's timeout::

    BENCH FAIL link 9: cell 0 accepted 3000 cycles after the far end ignored its busy NACK, expected within 73 (the gap NACK's repeat and a round trip), far-end TIMEOUT 3000

With the repeat's interval cut to 16 cycles (``now[3:0]`` and a 4-bit ``gap_stamp``), ``busy``,
``loss`` and ``protocol`` fail on the far end's rule, for example::

    BENCH FAIL link 15: gap NACK for 19 again 17 cycles after the last one, expected at least 64 (cycle 2942)

On the unchanged RTL the closest repeats come 65 cycles apart at the TX pins, because the flag
clears 64 cycles after the NACK is granted and the next grant follows a cycle later.

A parity error cannot be caused from the ports, so the testbench does not reach the parity
check. ``WINDOW_ENTRIES`` cannot be overridden in the bench, so every run uses the package's value
of 160, which does not divide the sequence space of 4,096. Other sizes in the accepted range are
not simulated.


Directed cases were added to the runs for mutants that a draw left alive: in ``latency``,
a lost window head whose followers are acked only by the ack map, and the retry limit behind
acks; in ``protocol``, the last framer credit, a held NACK, wide amounts, the resync rule on more
links, a far-end restart past a gap and a full window with cells queued; in ``registers``, voided
resyncs and a quiet link that must send all of its resyncs; in ``core_reset``, a lost link-init
request that must be repeated within ``TIMEOUT`` + 32 cycles. Every run also holds the engine to
at most one gap NACK for each expected number in 64 cycles, unless a link-init comes between, and
reports how many gap NACKs were repeated and the shortest interval between two for one number.
Later survivors added the acks released together in
``latency``, against a TX sequencer that loses its link round-robin in the control class, and the
bank with both sources waiting in ``workload``, against a bank that always prefers one source.
The survivors below added a retry limit of 7 on link 1 of a partition and a full return list in
``dead_link``, and a cell of another bank leaving the queue to the banks in ``resync_cross``. The
last draws added to ``dead_link`` init requests that wait for their TX credit, and the lists of
banks 0 and 2, to ``registers`` the grants of another link while link 2's slots are read, and to
F2 in ``resync_cross`` the grant of link 0 that waits in partition 0's queue toward bank 3.
The latest added to ``core_reset`` the busy NACKs that wait for a TX credit, and to the far end
a check that no NACK arrives while it takes the engine to be in ``init_wait``. The same busy
NACKs are now also held across a link-init request from a restarted far end, which must clear
them. A copy of the RX checker whose busy NACK FIFO clears at a reset but not at a link-init
(``expected_load`` taken out of the FIFO's clear) passed all twelve runs before that case, and
fails ``core_reset`` with it: ``BENCH FAIL link 0 sent 4 busy NACKs for grants dropped before
the far end's link-init request, expected none``.

The table lists the survivors of the last draws that the mutants check made at the two levels, with
the case that answers each. A draw names one instance. The cases of the crossbar, the TX sequencer
and the bank's intake are made in every partition, every bank and every crossbar output toward a
partition, so a later draw that moves the change to another copy is caught as well. The cases of
the return list, the link-init tries and the queue to the banks are made in the drawn copy only.
Each catch was checked on a copy of the RTL with the change made by hand in the named instance,
running the named run alone, and the same run passes on the unchanged RTL. At the top the mutants
check has since been run only with the bank-rate goals lowered, as described below the table. The
lines for ``dead_link`` with ``returns=1`` were taken before the run gained its case of the hold
(design review, finding S4), which moved the run's cycles and sequence numbers, and they were not
taken again. Five survivors in the table have no case. Three change no output, one moves only
cycles that the specification leaves free, and one needs a count that the landing slots and the
bank's pipeline cannot reach.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Caught by
   * - crossbar arbiter toward partition 0 (``u_xbar.g_send[0].u_arbiter``)
     - bit 1 of ``last`` inverted
     - ``registers``: on one link of each partition (2, 4, 8 and 12), the words of two banks that
       the sweep reads in one slot send their resyncs to the crossbar in the same cycle. A slot
       with one bank alone sets the arbiter's turn first, and the nine slots must leave in the
       round-robin order 3, 1 3, 1 3, 1, 3 1, 0, 1 0, 2, 0 2, which the link's in-order queue
       keeps to the TX pin
   * - TX sequencer of partition 1, control class
     - bit 1 of ``link_last`` written with the class select inverted
     - ``latency``: acks of a partition's four links released together must leave round-robin
       from the link after the one that sent the last control cell, in every partition
   * - intake of bank 1
     - ``prefer_rx`` inverted in ``pick_qm``
     - ``workload``: with queue-manager updates and received grants both waiting, each bank in
       turn must take at least 0.2 updates a cycle from each source
   * - SRAM schedule of bank 2
     - ``!can_read`` stuck at 0 in ``write_now``
     - none. The term counts only while a write waits, no update waits and the last access was
       a write. The write then goes in the cycle after the next live read, and every read
       meanwhile takes the value from the bypass, so no count and no order changes. When the
       sweep's slot falls in that cycle, the write takes the next one and the reads behind it,
       with their cells, come one cycle later. At other phases of the slot they can come one
       cycle earlier. The specification fixes no cycle at which a bank's update reads, writes
       or sends its cell, only their order and the rates of section Throughput. The change leaves
       the port idle only while no update waits, and the write that it holds back takes at most
       one cycle from the next busy period. Every run passes with the change but the listed
       miss, which fails on the same line. Under the four-bank load the change lowers the lowest
       bank's rates on seed 1 from 0.49995 to 0.49945 between rounds and from 0.46854 to 0.46813
       in a round, so the run with lowered goals described below the table fails on it
   * - return list of bank 1, entry 10
     - bit 1 of ``entry_sum`` inverted
     - ``dead_link`` with ``returns=1``: bank 1's list holds 16 words, and entries 0 to 11 are
       each discarded twice and then repaired, so the repair from entry 10 reaches the far end
       with a wrong sum. ``BENCH FAIL link 10: unexpected cell seq 18 kind 1 queue 3245 amount
       19 (cycle 4254, phase return)``
   * - return list of bank 0, entry 0
     - ``entry_valid`` stuck at 1 in the bit of ``return_listed`` for link 10
     - ``dead_link`` with ``returns=1``, now on link 10: bank 0's first listed word is one that
       moves to link 11, so its entry is removed at the return. The change keeps link 10 held,
       so the link's queue-manager updates after the return are never taken. ``BENCH FAIL link
       10: 2 cells taken before it failed or after it returned were not sent``
   * - return list of bank 0, entry 3
     - ``add_pending`` stuck at 0 in the bit of ``entry_sum_write`` for entry 3
     - ``dead_link`` with ``returns=1``: bank 0 lists 14 words, and the word of entry 3 (queue
       5292, listed with 6) is discarded again with 9 after entry 13 is written. The change
       drops the add, so the repair carries 6 instead of 15. ``BENCH FAIL link 10: unexpected
       cell seq 10 kind 1 queue 5292 amount 6 (cycle 4218, phase return)``
   * - return list of bank 0, entry 13
     - ``add_entry[13]`` stuck at 1 in ``entry_sum_write``
     - ``dead_link`` with ``returns=1``, the same case: the add to entry 3 also writes its sum of
       15 into entry 13, whose word (queue 2476) was listed with 12. ``BENCH FAIL link 10:
       unexpected cell seq 40 kind 1 queue 2476 amount 15 (cycle 4283, phase return)``
   * - return list of bank 2, entry 15
     - bit 1 of entry 15's term of ``due_link`` inverted
     - ``dead_link`` with ``returns=1``: bank 2's list holds 16 words of link 10, so entry 15 is
       picked last and alone. The change then names link 8, and the entry is removed without a
       repair, as for a word that no longer names the link. In every other pick it sets bit 1,
       which link 10 already has. The hold ends early, and a new cell of the link reaches the far
       end before queue 3246 is repaired. ``BENCH FAIL link 10: new cell seq 44 for queue 675,
       taken at cycle 4607 after the link returned at 4177, reached the far end before the
       resync of queue 3246 and 0 others``
   * - the top's count of received cells of one link and bank (``receiving_count``, link 4 and
       bank 0)
     - bit 3 stuck at 0
     - none, the change is equivalent. With bit 3 held at 0 the count runs modulo 8, so it
       differs only where the count would reach 8. A cell is counted from one edge after it lands
       in one of the two landing slots of its partition and bank until its compute stage.
       The slots hold at most two cells, because a partition sends a cell to a bank only on one
       of its two crossbar credits for that bank. Behind them the bank holds at most one cell in
       its issue register and one live update in its data and compute stages together, because
       it reads at most every second cycle. No count can therefore exceed 4. A copy of the RTL
       with a monitor of all 64 counts gave at most 3 in every run, and a copy with the change
       passes every run but the listed miss, which fails on the same line. The mutants check's
       proof leaves the change undecided within its time limit
   * - RX checker of link 1 in the partition, link-init tries
     - bit 1 of ``init_tries`` stuck at 1 in its saturation compare, and bit 1 of its increment
       inverted (two survivors)
     - ``dead_link``, now on link 9 (link 1 of its group) with ``RETRY_LIMIT`` 7, must be marked
       failed when its seventh init request has waited ``TIMEOUT``. The compare saturates the
       count at 5, and the inverted increment reaches 7 after five requests.
       ``BENCH FAIL link 9 not marked failed within 9000 cycles, with 10 link-init requests
       unanswered`` and ``BENCH FAIL link 9 sent 6 link-init requests before it was marked
       failed, RETRY_LIMIT 7``
   * - RX checker of link 1 in the partition, link-init tries
     - bit 1 of the value that ``init_tries`` takes after ``if (control_taken && send_init)``
       inverted
     - ``dead_link``: the change inverts bit 1 of the count in every cycle, so the bit toggles
       while no request is sent. The count is compared with ``RETRY_LIMIT`` only while a request
       is due, and a request that leaves in the cycle it falls due, 1,202 cycles after the one
       before, meets the count as the unchanged design holds it. Each of link 9's requests now
       waits 40 cycles for its TX credit, so the compare also meets the toggled value, which
       reaches 7 after three requests. ``BENCH FAIL link 9 sent 3 link-init requests before it
       was marked failed, RETRY_LIMIT 7``
   * - queue to the banks in the partition
     - bit 0 of the shown cell's bank stuck at 0 in ``link_held``, in the compare for link 3 and
       bank 0
     - ``resync_cross``: bank 1 is freed 35 cycles before the sweep reads a word of link 11 (link
       3 of partition 2) in bank 0, and the link's grant for bank 1 then leaves the queue to the
       banks. The change takes the cell in the output register for one of bank 0, loads that
       bank's guard and voids the resync. Freeing bank 1 from 20 to 50 cycles before the read
       catches it. ``BENCH FAIL link 11 sent no resync of queue 176, read while a grant of
       the link for bank 1 left the queue to the banks``
   * - queue to the banks in the partition
     - the compare of the shown cell with link 2 and bank 2 inverted in ``link_held``
     - ``registers``: link 1 accepts a grant for bank 3 every 12 cycles from 100 cycles before
       the sweep reads link 2's first slot until well after its last, so the output register
       toward the banks holds cells of link 1 throughout. The change loads the guard of link 2
       and bank 2 for each of them and voids the resyncs of slots 7 and 8. ``BENCH FAIL link 2:
       resyncs read in one slot left partition 0's crossbar output from banks 3 1 3 1 3 1 3 1 0
       1 0 0, expected 3 1 3 1 3 1 3 1 0 1 0 2 0 2``, with the change made by hand in the
       module, so in every partition
   * - queue to the banks in partition 0
     - ``queued != '0`` stuck at 0 in ``link_held`` for link 0 and bank 3, so that only the
       output register loads the guard of that link and bank
     - ``resync_cross``, F2: link 0's grant of 3 for queue 259 (bank 3, 4 requested) waits in
       the partition's queue toward bank 3, behind five grants of link 1, while the sweep reads
       the queue's word. Its resync must be voided. The change sends it, and the far end applies
       a count that misses the waiting grant. ``BENCH FAIL link 0: resync of queue 259 applied
       at the far end carries 4, the far end holds 1 (cycle 3035, phase accepted, not
       applied)``
   * - RX checker of link 0 in the partition
     - ``init_wait`` stuck at 0 in ``gap_needed``
     - none, the change is equivalent. A cycle with reset low sets ``init_wait`` and clears
       ``received_any``, ``received_count``, the received bitmap and ``advance``. While
       ``init_wait`` is set no cell is accepted, so none of them moves, and only a link-init
       clears ``init_wait``. ``received_any`` is therefore low whenever ``init_wait`` is high,
       and ``gap_needed`` is the same with or without the term. SymbiYosys (engine ``abc pdr``)
       proved the unit's outputs equal with and without the change, from a reset and with every
       input free, in 30 seconds. The proof replaced the bitmap's clock gate by its clock, since
       the bitmap's next value equals its value whenever the gate's enable is low. The same
       proof fails within four cycles when ``!gap_nacked`` is removed instead. The repeat of the
       gap NACK, which clears ``gap_nacked`` 64 cycles after each one, came later and leaves the
       argument as it stands, because it changes only that flag and neither ``init_wait`` nor
       anything that sets ``received_any``
   * - RX checker of link 0 in the partition
     - ``control_taken`` stuck at 1 in ``busy_pop``, so that the busy NACK FIFO pops whenever a
       busy NACK is offered, taken or not
     - ``core_reset``: links 0 and 2 spend their TX credits and hold none, partition 0's queue
       toward bank 1 is filled with qm_gnt_ready low, and four grants of each link are then
       dropped busy. The change empties the FIFO while no credit lets a NACK leave.
       ``BENCH FAIL link 0 sent 0 busy NACKs within 30 cycles of its TX credits' return, for four
       grants dropped while it held none, expected 4``
   * - RX checker of link 2 in the partition
     - the busy NACK FIFO's clear (``!reset_n || expected_load``) stuck at 0 in the logic of
       ``busy_any`` alone, so that the FIFO's pointers and count still clear
     - none, the change is equivalent. Outside a clear ``busy_any`` takes ``busy_push ||
       (busy_count != busy_pop)``, so with the change it stays high for one cycle after a clear
       that found entries waiting, with the count at 0, and then falls. A reset sets
       ``init_wait`` and clears ``init_sent``, so an init request is chosen in that cycle, and an
       init request from the far end sets the reply, which is chosen first. No busy NACK is
       chosen and nothing pops, so from the next cycle every register holds what it holds
       without the change. An init reply loads ``E`` only during ``init_wait``, when the FIFO is
       empty, because no data cell is taken then. ``make rx-check-busy-clear`` proves in
       SymbiYosys (``smtbmc`` with Yices) that the unit's outputs are equal with and without the
       change, by k-induction at depth 3 from a start of zeros with every input free. The changed
       copy is made from the RTL by ``sed`` at build time. The induction also holds every other
       register equal, the count at most 4 and at 0 during ``init_wait``, and the two
       ``busy_any`` bits apart only while the count is 0 and a reply or an init request is due.
       ``make rx-check-busy-clear-broken`` runs the same proof on a copy whose clear sets
       ``busy_any``, and passes only when that proof fails. On the RTL of commit ``4b4b413`` the
       proof took 6 seconds, and the broken copy failed ``outputs_equal`` at step 2 in 3
       seconds. In its trace a reset and then the far end's init reply leave the copy offering a
       busy NACK with the FIFO empty.
       The mutants check's own proof ran out of time. The copy made by hand earlier removed the
       clear from all four registers of the FIFO, a different change, which keeps the held
       NACKs. It failed ``core_reset`` after the core reset (``BENCH FAIL link 2: busy NACK for
       245, which reached the engine 0 times and has 0 busy NACKs (cycle 21145)``), and now
       fails it at the far-end link-init. ``BENCH FAIL link 2 sent 4 busy NACKs for grants
       dropped before the far end's link-init request, expected none``. A copy with the change
       in ``busy_any`` alone and a print of the FIFO shows in ``core_reset`` that the reset
       clears the count on its first edge and ``busy_any`` on its second, 28 cycles before the
       reset ends
   * - turns of partition 0's queues toward the banks (``u_xb_out.u_send_arbiter``)
     - bit 0 of ``last`` stuck at 0 in ``last + 2'd1``
     - ``latency``: after a turn of bank 1 or bank 3 the search starts at that bank again. Link 0
       of each partition sends four requests for bank 1, so that two wait for the bank's credits,
       then a grant for bank 0 and requests for banks 2, 3 and 3. The credits of bank 1 come back
       as the grant arrives, and with the change the grant waits five cycles behind the other
       banks' cells instead of none. The grant must reach ``qm_gnt`` at most three cycles later than on an idle
       partition, for the three turns of the round-robin. It takes 13 cycles from the RX pins on
       the unchanged RTL, loaded or idle, and 18 with the change. ``BENCH FAIL link 0: a received
       grant for bank 0 took 18 cycles from the RX pins to qm_gnt behind cells of banks 1 to 3,
       13 on an idle partition``
   * - RX checker of link 0 in the partition
     - bit 4 of ``cell_offset`` stuck at 1 in the ``in_window`` compare
     - none, the change is equivalent. ``WINDOW_ENTRIES`` is 160, and every offset below 160
       with bit 4 clear is at most 143, so setting the bit gives at most 159 and the compare
       keeps its result. An offset of 160 or more stays at least 160. The compare is therefore
       the same for all 4,096 offsets, which was also checked by evaluating both forms for each.
       The partition's mutants check on commit ``ad34606`` proved it equivalent and replaced it

The mutants checks on the RTL and testbench of commit ``05bfaf0`` caught 27 of 30 at the top
(18 of 20 control) and 29 of 30 in the partition (19 of 20 control). In the partition, 91 above
and 21 survived. Survivor 21 inverts bit 1 of link 1's ``init_tries`` in every cycle, not only
at an increment, and it survived ``dead_link`` while each request left in the cycle that it fell
due. At the top, 2 and 93 above survived, and three changes in the
reworked return list, 23 (entry 3 of bank 0), 30 (entry 15 of bank 2) and 100 (entry 13 of bank
0). The cases for 21, 23, 30 and 100 were added after those checks, so only 2, 91 and 93 remain
without a case.

The partition's mutants check on the testbench of commit ``f706ec8``, with the busy NACKs held
in ``core_reset``, caught 28 of 30 (all) and 18 of 20 (control), as before the case. It now
catches the FIFO pop (14) in ``core_reset``. Four survive: the equivalent change 91 above, the
FIFO clear of link 2 (103), the arbiter's turns (8), and bit 4 of ``cell_offset`` stuck at 1 in
link 0's ``in_window`` compare (1), which the check caught before the case and for which no case
has been written. Its bench check took 47 seconds for the twelve runs.

The partition's mutants check on the testbench of commit ``ad34606``, with the grant for bank 0
timed in ``latency``, caught 30 of 30 (all) and 18 of 20 (control). ``latency`` catches the send
arbiter's change (8), the check proved the ``in_window`` change (1) equivalent, and the two
survivors are the equivalent change 91 and the FIFO clear of link 2 (103).

The partition's mutants check on the testbench of commit ``19be318``, with the busy NACKs held
across a far-end link-init request in ``core_reset``, draws the same mutants and gives the same
result, 30 of 30 (all) and 18 of 20 (control). The survivors are 91 and 103, both equivalent. A
test cannot catch 103, and the new case passes on the check's own copy of it, as on the
unchanged RTL. Its bench check took 45 seconds for the twelve runs, and ``core_reset`` took
31,901 cycles against 30,479 before the case.

The top's mutants check cannot run while ``workload`` with ``bank_load=1`` fails (section Open
misses). It was run on a copy of the testbench of commit ``a96060f`` whose two bank-rate goals were
lowered to 0.4995 and 0.4675, so that every run passes, with the RTL of ``4b4b413``. It caught 29
of 30 (all) and 20 of 20 (control). The held-cell guard of link 0 and bank 3 was caught by
``resync_cross`` on the line given in the table, and the bit of ``receiving_count``, which is
equivalent, was the only survivor. The change to ``write_now`` of bank 2 was caught only by the
lowered goal between rounds, which lies between its figure and that of the unchanged RTL. The
same copy of the testbench before the bank-3 grant was added to F2 caught 28 of 30 and 20 of 20.

The other copies of the round-robin arbiter, the merge onto ``qm_gnt`` and the crossbar outputs
toward the banks, were not drawn, and have cases of their own in ``registers``. With
``qm_gnt_ready`` low, one grant word waits in the port register and one in the skid buffer, so the
merge last served bank 2, and banks 0 to 3 then hold 3, 1, 2 and 3 words. The 11 words must leave
in the order 3, 2, then 3, 0, 1, 2, 3, 0, 2, 3, 0. Toward each bank in turn, ten grants from the
partition with the bank's number fill the bank's queues and wait behind them, and grants of the
next three partitions (one, none and two) then wait as well. Once ``qm_gnt_ready`` rises, the
grants that the bank held lead, and the rest must follow round-robin from the first partition,
which for bank 0 gives 1, 3, 0, 3, 0, 0. Bit 1 of ``last`` was inverted by hand in
``u_qm_port.u_merge_arbiter`` and, separately, in ``u_xbar.g_deliver[1].u_arbiter``, and
``registers`` fails on each change.

Two more cases reach branches that the coverage check found unreached. In ``protocol`` the framer
returns 40 credits more than the 8-bit TX credit count holds, and exactly 255 cells must leave
before the next credit. In ``registers`` the far end follows each grant with nine resyncs that
the rule drops, so a voided resync waits at the head of its queue while resyncs arrive on its
link. Each of the 128 words in that link's block of the round must then be voided or skipped,
and a directed queue named by the dropped resyncs must keep its own count.

Two branches of the top stay unreached, because no run short enough for the bench gets there. A
counter saturates only after 2\ :sup:`32` events, and the round counter wraps from 62 to 0 only
after 63 rounds of 32,768 cycles. Both are reachable from the ports, so neither is excluded.


Open misses
===========

On the testbench of commit ``f7e5cb0`` and the RTL of ``4b4b413``, ``workload`` with
``bank_load=1`` fails at the top on its rate checks, and every other run passes at both levels,
``workload`` without the bank load included. The run stops at its first mismatch, so seeds 1 to 3
fail on the rate between rounds, and seed 4 on the rate in a round. With the four-bank load even,
the banks share what the engine applies within a few updates. The figures below are the lowest
bank's rate, the range over the four banks between rounds, and ``live_updates`` at the banks,
against the four banks' full count of 44,018 in 22,009 cycles between rounds and 36,028 in 19,215
cycles in a round.

.. list-table::
   :header-rows: 1

   * - Seed
     - Update port
     - ``bank_update_rate``
     - Banks between rounds
     - ``bank_update_rate_in_sweep``
     - ``live_updates``, between rounds and in a round
   * - 1
     - on
     - 0.49995
     - 0.49995 to 0.50005
     - 0.46854
     - 44,018 and 36,009
   * - 2
     - on
     - 0.49941
     - 0.49941 to 0.50014
     - 0.46792
     - 44,012 and 35,994
   * - 3
     - on
     - 0.49986
     - 0.49986 to 0.50023
     - 0.46797
     - 44,015 and 36,000
   * - 4
     - on
     - 0.50000
     - 0.50000 to 0.50005
     - 0.46818
     - 44,018 and 36,011
   * - 1, 2 and 4
     - off
     - 0.49995
     - 0.49995 to 0.50009
     - 0.46865
     - 44,020 and 36,028
   * - 3
     - off
     - 0.49991
     - 0.49991 to 0.50005
     - 0.46865
     - 44,020 and 36,028

The targets are 0.5 and 15/32, which are each bank's full rate. With the update port idle,
``live_updates`` shows the four banks at their full count in both windows, and as no bank can
exceed its rate, every bank ran at its full rate. The lowest bank's count at the pins still falls
one or two updates short, from the cells in flight at the windows' edges, so a bank at its full
rate can miss its target at the pins by that much. With the update port on, the banks together
fall 0 to 6 updates short of their full count between rounds and 17 to 34 short in a round, and
the lowest bank falls 13 short between rounds on seed 2 and 4 to 16 short in a round. In a round
the banks' SRAMs work in all but a few cycles, and most of the shortfall is owed grants, each a
read and a write, which the sweep's reads find on words whose grant was deferred for lack of a
crossbar credit (run record RTL repair, section An even four-bank load).

With the goal of the first check raised to 0.5005 in a copy of the testbench, seed 4
with the update port on fails that check with the same figure of 0.50000 that passes the goal
of 0.5.

Resolved misses
===============

The runs below failed on earlier RTL and are kept with the line that each gave there. The first
failed until the repair of a returned link was built, on the RTL of commit ``ffbbb93``, the
second until the hold of a returned link was limited to its queue-manager updates, on the RTL of
commit ``cad6a48``, and the third until a due repair took the returning credit first, on the RTL
of commit ``81107be``.

.. list-table::
   :header-rows: 1

   * - Run
     - Failing line on the earlier RTL
     - Cause
     - Fix
   * - ``dead_link``, ``returns=1``
     - ``BENCH FAIL link 8: new cell seq 2 for queue 643, taken at cycle 4636 after the link
       returned at 4205, reached the far end before the resync of queue 387 and 17 others``
     - The requests for 18 queues that were applied and discarded while link 8 was failed left
       the engine's counts above the far end's, and nothing repaired them before the first new
       cell of the link, the sweep's owed grant of queue 643
     - the repair of a returned link (specification, section Return of a failed link). The
       run's check is unchanged, and the run now also loses the first repair on the wire
   * - ``dead_link``, ``returns=1``
     - ``BENCH FAIL link 10: the far end's request of queue 2219 for 5, received at cycle 6763
       while the link was held after its return, was not granted before the last repair left
       at cycle 6809``
     - The hold of a returned link deferred the grant of a request received on the link and
       kept the link's owed grants back
     - the hold's grant change of commit ``8216a78`` and the hold's count of commit ``81107be``
       (design review, findings S4 and S8). The run passes on the RTL of ``81107be``
   * - ``dead_link``, ``returns=1``
     - ``BENCH FAIL link 10: with the far end sending a request into bank 0 every 2 cycles from
       the return at cycle 11358, the bank's last repair (queue 4012) left at cycle 14655, 3297
       cycles later, more than 300``
     - A received request reserved the link's returning crossbar credit a cycle before the
       registered repair pick could see it, and the pick was void after every live compute
       stage, so the bank's repairs waited until the far end's requests stopped
     - the repair's precedence for a returning credit of commit ``befbafc`` (design review,
       finding S9). The run passes on the RTL and testbench of ``a2b0948``, whose grant check
       reads the far end's grants before the counters; its corrected bound has not been seen
       to fail on a bad input

The first line is what the testbench gave while the run's dead link was link 8. The run now fails
link 10, and it was not repeated on that RTL.

Protocol models
===============

The link protocol is model-checked in Murphi at the smallest sizes at which requests collide.
``make model`` builds and runs both models outside CI, and each run must finish within five
minutes. The models found six faults in the rules as first written (specification, section
Model findings). Each model keeps a constant per rule change, and the runs have all of them
switched on, so the models check the proposed rules, every one of which is built in the RTL.

.. list-table::
   :header-rows: 1

   * - Model
     - Scope
     - Properties
   * - message model
     - two ends of one link, lossy channels that keep order, a window of 3 in a sequence space
       of 8, acks with a map of 2 bits, plain and busy NACKs, gap NACKs repeated while the
       expected number stays, timeout, replay, link-init after a
       reset of either end, a reset end marked failed while its init requests go unanswered,
       resyncs of one queue's counter, and the return of a failed link with its repair
     - ownership (an entry retires only when the receiver holds it), data (each sequenced cell is
       applied exactly once, and what a reset may lose or repeat is bounded), order (a resync is
       applied only after every earlier cell of its sender), the counts of both ends equal once
       the returned link is quiet, a gap NACK names an unacknowledged entry of the sender's
       window or its next number, deadlock
   * - cycle model
     - the window-slot pipeline (retire, slot reuse under a replay in flight, timeout and NACK in
       one cycle) and the bank's read-modify-write pipeline (bypass, sweep slot, slipped write)
     - every read, live or sweep, sees every earlier write, and no write is lost

A message that a state does not expect is an error in the message model. Each model states in its
own header what it leaves out, to keep its run within five minutes:

* The message model has one queue, requested at one end and granted at the other, with two
  requests and one queue-manager credit, so the numbers wrap once and the window never fills. It
  has four start states. The first has traffic with one sweep read at each end and no reset over
  channels two cells deep, the second one reset of either end and no sweep read over channels one
  cell deep, and the third counts that differ at the two ends with one sweep read at each end and
  no other update. The fourth has a link back from failure, with the requesting end's count one
  above the far end's and the discarded request listed for its repair, one sweep read at the
  requesting end, one new request and one credit at the granting end, over channels one cell
  deep. A timeout fires only while no copy of its cell is in flight. The retry limit is not
  modelled, because reaching it changes no protocol state, nor are framer credits, the sweep's
  epoch test and parity. A list of one entry stands for the bank's list, so its overflow is not
  modelled. The queues to and from the bank hold one entry each and the busy NACK queue one
  number. The gap NACK's repeat has no period. It may be sent at any time after the first gap
  NACK while the expected number keeps its value, which covers the 65 cycles of the
  specification and every other interval. No count of repeats is kept.
* The cycle model has three window slots with sequence numbers modulo 8, acks, NACKs and timer
  verdicts of any legal value, one timer flag in flight and a TX port that never refuses a
  replay. Its bank has three queues, counters modulo 4, and every live update adds one. The
  sweep's slot comes every 4 cycles instead of every 16, which keeps its alternation between
  read and write cycles.

The figures below are from commit ``9887596``, run with Debian's ``rumur`` 2025.02.02 at four
threads on a machine that was also running other jobs, so the times are longer than on an idle
one. ``make model`` took 2 minutes 25 seconds with both builds. The NACK check of that commit adds
no state and no rule, so the counts are those of commit ``f1e48cf``, which took 125 seconds. Before
the repeat was modelled, at commit ``9cf33a4``, the message model explored 5,144,670 states.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - message model
     - 5,222,767
     - 38,000,959
     - 107 s
     - no error
   * - cycle model
     - 334,973
     - 5,865,223
     - 13 s
     - no error

A NACK only starts a replay, and the receiver drops an extra copy as a duplicate, so the
ownership, data and order properties hold whatever number a NACK carries. The sender therefore
checks the number of every gap NACK that reaches it outside init wait. The NACK must name an entry
of its window that no ack has marked, or its next number. This follows from the specification on a
link that loses cells but keeps their order. A gap NACK is sent only while the receiver holds a
cell beyond its expected number that the sender has numbered since the number was last loaded, and
the receiver's acks since that load report a received state that only grows and never holds the
number. A link-init does not break this. A reset sender has an empty window and stays in init wait
until the receiver's reply or request, which follows every earlier NACK and ack on the wire, and a
reset receiver's init request clears the sender's kept map before any of its new acks arrive.

Copies of the message model in which the gap NACK carried a wrong number fail the check. Rules
are counted from the start state, and the count was the same at one thread and at four.

.. list-table::
   :header-rows: 1

   * - Copy
     - Rules to the error
     - Path
   * - first gap NACK carries the expected number plus one
     - 10
     - the first of two cells is lost, an ack marks the second in its map, and the NACK names
       the second
   * - first gap NACK carries the expected number minus one
     - 8
     - the first of two cells is lost, and the NACK names the number before the window head
   * - repeat carries the expected number plus one
     - 12
     - as for the first gap NACK, with the first gap NACK lost on the wire
   * - repeat carries the expected number minus one
     - 10
     - as for the first gap NACK, with the first gap NACK lost on the wire

The specification sends a gap NACK only while its gap is open, so it never names the next number,
but the model's gap NACK is a flag that leaves with the expected number as it then stands. A copy
whose check also rejects the next number fails after 12 rules, where the timeout replay of the
lost cell closes the gap before the flagged NACK leaves. With the flag cleared when the gap
closes, it fails after 13 rules in the reset run, where the flag survives the load of the expected
number from a link-init. With the flag cleared in both cases, as the specification has it, the
stricter check holds over 3,766,142 states. Busy NACKs are not checked, because a busy NACK can
name an entry that an ack retired after a replay of the dropped cell was accepted. A copy that
checks them fails. The copy whose repeat carries the busy flag still finds no error (5,345,653
states). A copy that stops where a repeat first starts a replay stops ten rules after the return
run's start state, on a path in which the first gap NACK is lost on the wire and its repeat
restarts the cell at the expected number.

Each counterexample has a directed case: F1 and F2 in ``resync_cross``, F3 in ``protocol``, F4
and F5 in ``latency`` and F6 in ``workload``. F9 (the sweep reading a listed word) has none, because the
testbench cannot place a sweep read of a listed word on a link that is quiet enough to apply its
resync, and the repair lost on the wire is covered in ``dead_link`` with ``returns=1``. The F1 and F2 cases fail on the RTL as it stood
before the issue count and the void at the sweep's read were built.


Formal proofs
=============

Synthesis merges ``read_link`` of ``rtx_tx_seq`` with the top two bits of ``read_cell``, because
both load the granted link on every edge with no reset and no enable. The sign-off command's
register-by-register RTL comparison of the partition does not pair ``read_cell[66]`` with the
merged flop, and reports the registers that it feeds as different. ``make tx-seq-link-copy``
proves in SymbiYosys, by k-induction from a free state with every input free, that the two copies
are equal in the RTL after the first edge, so the merge is sound. ``make tx-seq-link-copy-broken``
runs the same proof on a copy whose ``read_link`` takes the inverted link, and passes only when
that proof fails. On the RTL of commit ``551f777`` each took about one second, the first with
``successful proof by k-induction`` and the second with ``failed assertion`` at step 1.


Own checks
==========

These cover the targets that the sign-off command does not measure.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - scan shift simulation through every chain
     - 20 chains at the top, 4 in the partition, each shifts a pattern end to end
   * - four-state simulation in Icarus
     - no control output is unknown after reset
   * - flat timing across the hierarchy
     - insertion delay and skew within the specification's limits of 595 ps and 100 ps, and
       the split between the levels
   * - threshold-voltage mix
     - SLVT at most 32% of the cells at each level
   * - placed design against the floorplan, in CI
     - utilization, aspect ratio, channel widths, keep-outs, pin sides, macro orientation, scan
       chains and routing layers
   * - ECO disturbance
     - at most 3% of the top's instances added, resized or moved, reported against that limit
   * - ECO clock tree
     - insertion delay and skew unchanged from the base

Each check fails when its input is missing, and each miss is listed as pending with its figure
until it passes.


Sign-off
========

The sign-off command runs from the configurations in ``signoff/``, one for the partition, one for
the top and one for the ECO revision, which has a ``[frozen]`` table and its own port budgets.
It checks the bench on the RTL and the netlists, coverage, mutants, equivalence, clock-domain
crossings, timing in every mode at the slow and fast corners, port budgets, electrical rules,
placement, routing, the power grid, IR drop, DRC and LVS.

On every landing CI runs ``signoff run`` with ``--only lock,design,bench``, adds mutants once the
testbench passes and coverage from RTL freeze on, runs the partition's flow through global
placement and ``signoff run --early`` at every level, and runs the floorplan check. ``make signoff``
rebuilds every level of both revisions from a clean checkout and runs the command and the own
checks. The design is signed off when one such run gives ``SIGNOFF PASS`` at every level and the
own checks pass.
