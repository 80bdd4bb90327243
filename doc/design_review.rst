========================
rtx engine design review
========================

The architecture plan was reviewed against the requirements before design work. Every finding
below comes with a concrete failing case, and the plan was changed before the specification was
written. A second review of the changed plan added six cases in the link protocol and the
resets. The covering runs are the testbench's runs, named by their ``test`` argument
(``workload``, ``loss``, ``latency``, ``backpressure``, ``core_reset``, ``reg_reset``,
``registers``, ``held_acks``, ``busy`` and ``protocol``), and the Murphi models, that is the
message model of the link protocol and the cycle model of the pipelines. The models' own
findings, and what the RTL does about each, are listed in the specification, section Model
findings.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The sweep read queue 9 at 3 outstanding, then an update made it 4 and sent request 700
       (+1). New cells outranked resyncs, so the far end applied +1 and then the resync, and held
       3 for a round. With cell 700 lost and replayed after a resync of 4, it ended at 5.
     - high
     - Resyncs share the link's in-order queue with new cells, in bank order, and are stamped
       with the next sequence number. The receiver applies one only when its expected number
       equals the stamp and nothing beyond it has arrived.
     - message model, ``protocol`` (the rule at the engine's RX side), ``workload`` and
       ``loss`` with a round (every resync that the far end applies is checked)
   * - DR-2
     - With one ack for every cell and acks ahead of new cells, each TX port needed 2.06 cells a
       cycle and carried only acks. The crossbar held, every bank stopped and ``qm_upd_ready``
       fell.
     - high
     - An ack carries a base and a 16-entry map, and a link's pending acks merge until the port
       takes one. Replays, control cells and the in-order queue are served round-robin.
     - ``workload`` (``tx_cell_rate``, ``rx_cell_rate``), ``latency`` (ack merging and a port
       backlog of all three classes)
   * - DR-3
     - A lost cell on link 6 filled its window after about 1,024 cycles. The next cell for link
       6 held partition 1's crossbar input, so every bank, the update port and the sweep stopped.
     - high
     - Per-link crossbar queues and credits. A bank takes a queue-manager update only with a
       credit for its link, updates for received cells never wait for link credits, and a resync
       without a credit is skipped and counted.
     - ``held_acks`` (one link's acks held while the other 15 links, the update port and the
       sweep run)
   * - DR-4
     - Half of each partition's cells being requests or grants asked 2.0 bank updates a cycle of
       banks that apply 1.875. Dropped cells came back as replays, and at a drop rate near one
       half an entry reached the retry limit in about 7,000 cycles.
     - high
     - One live update carries one cell each way, so the link budget closes at 15/32 + 15/32 +
       1/16. Overflow is answered by a busy NACK that is replayed after a back-off without
       charging the retry count. Only timeouts count toward the limit.
     - ``workload`` (``rx_busy_drops``), ``busy`` (``qm_gnt_ready`` low for 10,000 cycles, no
       entry at its retry limit)
   * - DR-5
     - Eight live updates and one sweep read need 17 SRAM cycles in 16. With a fixed read and
       write phase each sweep read cost two cycles, which left 14 updates in 32.
     - high
     - The requirements conflict. The ruling keeps one update in two cycles outside a round and
       15 in 32 during one, with the access due in the sweep's slot slipping one cycle.
     - ``workload`` (``bank_update_rate``, ``bank_update_rate_in_sweep``)
   * - DR-6
     - An update read credit 500 in cycle 100 and wrote 499 in cycle 103. The sweep read the word
       in cycle 102 and sent 500 after the update's cell, which left the far end at 500 for a
       round.
     - medium
     - The sweep's read takes the bypassed value of an update in flight, including the write
       that its own slot pushed back, and received resyncs go through the read-modify-write
       pipeline.
     - cycle model, ``workload`` (updates placed on the sweep's slot)
   * - DR-7
     - All banks read the same index and resyncs had the lowest TX class. A timeout replay of
       1,024 entries held one partition's port and the lockstep sweep stopped, so a round took
       about 33,700 cycles. A block mapping of queues to links also put four resyncs every 16
       cycles on one link.
     - high
     - Resyncs are in the in-order class, a resync without a credit is skipped so the sweep
       does not stall, and indices are walked in bit-reversed order.
     - ``workload`` (``sweep_cycles``, ``resyncs_skipped``), ``loss`` with a round
       (``sweep_cycles`` under loss), ``held_acks`` (resyncs skipped for the held link)
   * - DR-8
     - After a core reset alone, link 5 at sequence 1,233 out and 2,500 in sent 0 and expected 0,
       both outside the far end's window and its own, so all 16 links stayed broken.
     - high
     - A link-init cell carries the sender's next sequence number and is repeated until answered
       before any new cell. The receiver loads it and clears its bitmap.
     - message model, ``core_reset``
   * - DR-9
     - A framer sent on a credit while the RX register was in reset, and the cell and its credit
       were lost. ``qm_upd_ready`` from a synchronously reset register still showed 1 on the edge
       after reset was asserted, so an update was taken and then cleared.
     - high
     - ``lg<g>_ready`` is low through reset, the framer holds no credits meanwhile, and credits
       restart when it rises. Every granting output is lowered from its register at the first
       synchronized stage, before the internal reset acts.
     - ``core_reset``, ``reg_reset`` (transfers offered around assertion and release)
   * - DR-10
     - With 160 entries and the head at 3,950, numbers 0 and 4,000 mapped to bit 0, so an ack of
       0 retired a lost 4,000.
     - low
     - The received bitmap is indexed by the offset from the expected number, the sender keeps
       only the latest ack's base and map, and window slots are counted modulo
       ``WINDOW_ENTRIES`` beside the sequence numbers.
     - message model at a window that does not divide the sequence space, ``backpressure`` (a
       full window and a sequence wrap at 160 entries, which do not divide 4,096)
   * - DR-11
     - Keeping M6 and M7 free over all of link group 3 for the ECO blocked link group 2's 147
       ports, whose other path added 50 to 150 um to each net through a 10 um channel.
     - medium
     - Only the east strip beside link group 3 and a band along the east half of the south edge
       are kept free. Link group 2 crosses link group 3 in both revisions.
     - the base top's global route (no overflow) and the ECO run, not the testbench
   * - DR-12
     - The NACK-to-replay path was counted with six registers, but the top and partition port
       registers make eight, so the margin is two cycles and not four.
     - low
     - The specification lists all eight registers.
     - ``latency`` (``nack_replay_cycles``, measured at the top's pins)
   * - DR-13
     - ``bank_update_rate`` of 0.5 was defined with the sweep running, so its locked goal could
       not pass.
     - medium
     - The figure is split into ``bank_update_rate`` between rounds and
       ``bank_update_rate_in_sweep`` (15/32 over whole 32-cycle frames).
     - ``workload``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 16 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - SR-1
     - Received requests waited for a link credit like queue-manager updates. Both ends filled
       their crossbar queues with requests, each end's request updates then waited for credits
       that only the other end's grants would free, and neither end granted.
     - high
     - A received request never waits for a link credit. The bank reserves a reply credit when
       it takes the update, and without one the grant is deferred and counted, to be issued by
       the queue's next credit or request update.
     - fixed
     - ``held_acks`` (``grants_deferred``)
   * - SR-2
     - A resync crossed a cell going the other way. The receiver had sent a cell that changed the
       queue, the resync's sender had not yet received it when it stamped the resync, and the
       receiver applied the resync over its own newer state.
     - high
     - The resync carries the sender's expected number, and the receiver applies it only when
       that number equals its own next sequence number and its window is empty. At the sender a
       queued resync is void when its link accepts a cell shortly before or while it waits.
     - open: the message model found two more counterexamples (F1, F2), whose fixes are built
       only at the partition, so the rule has known counterexamples in the design as built
     - message model (proposed rules), ``protocol`` (the rule at the engine's RX side), the
       open cases have no test
   * - SR-3
     - After one end reset, it accepted and acknowledged cells sent under the old numbering and
       then discarded them at realignment, while the sender had already retired them.
     - high
     - After a reset a link drops sequenced cells without acknowledging them until the link-init
       exchange has completed. The init request and reply carry the sender's next number and
       the oldest unacknowledged number, and the surviving end replays its whole window.
     - fixed
     - message model, ``core_reset``, ``protocol``
   * - SR-4
     - Using link-init at the retry limit moved the receiver's expected number past cells still
       in flight, or back over cells already applied, so cells were lost or applied twice.
     - high
     - Link-init is used only after a reset. At the retry limit the link is marked failed,
       nothing is discarded, and the entry is replayed at least ``8 * TIMEOUT`` cycles apart
       until the head advances.
     - fixed
     - ``backpressure`` (retry limit, replay spacing and recovery)
   * - SR-5
     - One dead link used up its crossbar credits, and the queue-manager update for it held the
       update port, so updates for all 16 links stopped.
     - high
     - Updates for a failed link are applied, and their cells discarded and counted in
       ``down_discards``.
     - partly fixed: a link whose far end never answers link-init is never marked failed and
       holds ``qm_upd_ready`` low, and a returning link's queues are not resynced before new
       traffic, both open
     - ``backpressure`` (failed link and its discards)
   * - SR-6
     - An asynchronously asserted reset reached the TX port registers between clock edges and
       sent a cell of which part had been reset.
     - high
     - Each reset is synchronized for assertion as well as release, and no flop has an
       asynchronous reset. The granting outputs fall from their registers a stage ahead and the
       internal reset, timed as data, acts four cycles later.
     - fixed
     - ``core_reset``, ``reg_reset``, the four-state simulation
