========================
rtx engine specification
========================

The rtx engine gives reliable delivery of request and grant cells over the 16 fabric links of a
chassis fabric-interface chip. Every link keeps the cells that it has sent in a window until the
far end acknowledges them, replays a cell on a NACK or a timeout, and checks the sequence numbers
of the cells that it receives. The credit state of 8,192 queues is held in four banks. A
background sweep sends each active queue's outstanding count to the far end in resync cells, so
that a count left wrong by a lost update can be repaired once its link is quiet.

The queue manager drives the engine with updates (request, credit and clear). A bank applies each
update to the queue's state word and sends the resulting request or grant cell on the queue's
link. Cells from the far end are checked, acknowledged and applied to the same state words. A
received request is answered by a grant in the same update, and a received grant is passed to
the queue manager. Ports, formats, transfer rules and registers are given in the interface
manual. This document covers the behaviour behind them and the physical plan.

The kit is ASAP7 and the flow is OpenROAD-flow-scripts with the project's own Tcl for floorplan,
pins, power grid, scan, clock tree and repair.


Levels and units
================

The block is built in two levels. The partition ``rtx_link_group`` is hardened once and placed
four times, unmirrored, at the top ``rtx_top``.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Routed cells
     - SRAMs
   * - partition
     - ``rtx_link_group``
     - ``u_link_group0`` to ``u_link_group3`` (link groups 0 to 3)
     - 30,835 each
     - not yet measured
     - 8 each
   * - top
     - ``rtx_top``
     - 1
     - 52,621 of its own
     - not yet measured
     - 4
   * - engine
     - 
     - 
     - 175,961
     - not yet measured
     - 36

A link is named at the top by a 4-bit number ``{group[1:0], link[1:0]}``. Each partition serves
four links.

.. list-table:: Partition units
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Function
   * - TX sequencer
     - ``rtx_tx_seq``
     - one, four link contexts
     - takes cells from the crossbar queues, numbers request and grant cells, stamps or voids
       resyncs, writes sequenced cells into the window and arbitrates the TX port under the
       framer's credits
   * - ack and replay
     - ``rtx_ack_replay``
     - one per link
     - keeps the window head and the latest ack's base and map, retires acknowledged entries
       and replays on a NACK, a timeout or a link-init request
   * - RX checker
     - ``rtx_rx_check``
     - one per link, behind a shared classify stage
     - keeps the expected number and the received bitmap, drops duplicates and cells beyond the
       window, sends acks and NACKs, applies link-init and resync rules and passes accepted
       cells to the banks
   * - stale-credit timer
     - ``rtx_credit_timer``
     - one, four link contexts
     - scans the send times in each link's meta RAM and flags entries older than the timeout

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - queue-manager port
     - ``rtx_qm_port``
     - skid buffers on both directions, steers each update to bank ``queue[1:0]`` and merges
       the four banks' grants round-robin
   * - state bank (four)
     - ``rtx_bank``
     - one 2048x39 each, read-modify-write pipeline with same-queue bypass, parity and the
       sweep's slot
   * - sweep
     - ``rtx_sweep``
     - starts rounds, walks the 2,048 indices in bit-reversed order in all banks at once
   * - crossbar
     - ``rtx_xbar``
     - 4x4 in each direction between banks and partitions, registered at both ends, with
       per-link credits
   * - register block
     - ``rtx_regs``
     - register port in ``reg_clk``, handshake into ``core_clk``, configuration and counters

The window size is ``WINDOW_ENTRIES`` in the package ``rtx_pkg``. It is 160, the smallest
accepted size and the one nearest the partition's estimate. The units work for any value from 160
to 256, powers of two or not, and the value lives in the package because a hardened block is
instantiated with no parameter override. A link sending a cell every four cycles fills 160 entries
in 640 cycles (0.71 us), against the 1,024-cycle round trip (1.14 us) that 256 entries would cover.
A link whose round trip, from a cell's send to the ack that retires it, exceeds 640 cycles is
therefore held below one cell in four cycles, to at most 160 cells per round trip. An earlier RTL
gave 32,760 partition cells at 256 entries and 29,791 at 160 (runs ``base-256`` and ``w160``).
Almost all of the difference lay in the RX checkers, whose received bitmaps grow by 96 bits per
link with their mark and shift logic.

Every port of both levels is registered right behind its pin, inputs into a flop first and
outputs from a flop, with one exception at ``qm_gnt_ready`` (section Queue-manager port). SRAMs,
clock gates and synchronizers are used only through the wrappers ``rtx_sram_256x64``,
``rtx_sram_256x32``, ``rtx_sram_2048x39``, ``rtx_clock_gate`` and ``rtx_sync``.

Cell counts
-----------

The planned cells are the synthesis counts of the RTL at 160 window entries. They are taken from
the hierarchical netlist that the flow's synthesis writes for each level (``1_2_yosys.v``, RTL of
commit ``ffec562``) and counted
by unit with ``scripts/unit_counts.py``. A count holds every
standard cell of the unit, with the buffers, ties and clock gates that synthesis places, and no
SRAM. The top is synthesized with the partition as a black box, so its count is its own logic.
Routed counts add the clock tree and the repair, hold and port buffers. They are not yet measured.

.. list-table:: Partition cells by unit
   :header-rows: 1

   * - Unit
     - Instances
     - Cells at synthesis
     - Flops
     - Routed cells
     - Main cause of the count
   * - TX sequencer (``rtx_tx_seq``)
     - 1
     - 7,188
     - 1,591
     - not yet measured
     - four per-link crossbar queues of eight 31-bit entries in clock-gated flops (992 flops,
       32 clock gates), read through 8-to-1 and link multiplexers into the cell (about 2,500
       cells), then 20 five-bit resync guards and the framer credit counters
   * - ack and replay (``rtx_ack_replay``)
     - 4
     - 7,083 (1,740 to 1,787 each)
     - 784
     - not yet measured
     - 12-bit sequence arithmetic for each link: window head and count, two replay checks
       against the count and the acked map, and slots modulo 160 (about 1,000 cells a link), and
       the four-entry busy-NACK back-off queue with its age compare (about 440)
   * - RX checker (``rtx_rx_check``)
     - 4
     - 9,705 (2,340 to 2,467 each)
     - 1,064
     - not yet measured
     - the received bitmap of 160 bits per link with its mark, its shifts by one and by 16 and
       its count (about 1,100 cells a link, 160 of them flops), the four-entry busy-NACK queue
       (about 230) and the link-init age compare (about 330)
   * - stale-credit timer (``rtx_credit_timer``)
     - 1
     - 4,107
     - 536
     - not yet measured
     - for each of four links a 16-bit age compare against the timeout and a scan pointer with
       its window check and slot step modulo 160 (about 600 cells a link), and a three-stage
       read pipeline that holds each meta word
   * - RX classify (``rtx_rx_classify``)
     - 1
     - 851
     - 154
     - not yet measured
     - the RX input register and each cell's 12-bit offsets from its link's expected number,
       for every advance, and from the window head
   * - queues to the banks (``rtx_xb_out``)
     - 1
     - 1,318
     - 418
     - not yet measured
     - four bank queues of two 43-bit entries in clock-gated flops, the 4-to-1 select into the
       output register with its round-robin over the banks and their credits, and the flat link
       compares of the resync guard
   * - partition's own logic (``rtx_link_group``)
     - 1
     - 798
     - 97
     - not yet measured
     - the meta RAM ports shared by sequencer and timer (about 450 cells), the 19-bit cycle
       counter, the RX credit counters and the configuration and status registers
   * - reset synchronizer (``rtx_sync``)
     - 1
     - 4
     - 2
     - not yet measured
     - two flops
   * - total
     - 
     - 31,054
     - 4,646
     - not yet measured
     - 

.. list-table:: Top cells by unit, partitions excluded
   :header-rows: 1

   * - Unit
     - Instances
     - Cells at synthesis
     - Flops
     - Routed cells
     - Main cause of the count
   * - state bank (``rtx_bank``)
     - 4
     - 30,276 (7,461 to 7,629 each)
     - 5,316
     - not yet measured
     - for each bank the return list (about 2,550 cells, 553 of them flops) and the count that ends
       a returned link's hold (32 flops and about 450 cells), the
       read-modify-write stage registers (about 440 flops), the 14-bit credit and outstanding
       arithmetic (sum, both differences and the grant compare) on operands selected from the
       two bypass stages and the read word (about 1,000 cells), 16 per-link crossbar credit
       counters (about 500), and the cell and grant queues of 132 bits each in flops (about 870)
   * - crossbar (``rtx_xbar``)
     - 1
     - 6,682
     - 1,720
     - not yet measured
     - 32 landing slots of 41 bits in clock-gated flops with their 2-to-1 and 4-to-1 selects
       into each bank, the bank-side send registers, and the 4-to-1 select of 33 bits toward
       each partition, with the arbiters
   * - register block (``rtx_regs``)
     - 1
     - 5,630
     - 944
     - not yet measured
     - 16 saturating 32-bit event counters, each with a 20-input event sum and a clock gate
       (about 3,400 cells, 568 of them flops), and the read multiplexer over the register map
       (about 1,200)
   * - top's own logic (``rtx_top``)
     - 1
     - 4,689
     - 1,073
     - not yet measured
     - the resync fences, 16 per-link 12-bit issue counters and 64 four-bit counts of received
       cells per link and bank (about 3,100 cells, 448 of them flops), the 592 link-group port
       registers (148 for each group), and the 16 held-link flags
   * - queue-manager port (``rtx_qm_port``)
     - 1
     - 3,089
     - 730
     - not yet measured
     - four per-bank update queues of four 31-bit entries (about 1,900 cells), the parking
       queue of two 33-bit entries, and the grant skid buffer and output register of 46 bits each
   * - sweep (``rtx_sweep``)
     - 1
     - 386
     - 55
     - not yet measured
     - the 32-bit interval counter, the 11-bit index and the round number
   * - reset chains (``rtx_reset_chain``)
     - 2
     - 30 (15 each)
     - 14
     - not yet measured
     - the synchronizer and delay line of each clock
   * - total
     - 
     - 50,782
     - 9,852
     - not yet measured
     - 

The requirements estimate about 24,000 cells for the partition and 16,000 for the top's own
logic, about 112,000 in all. The measured counts are 31,054 and 50,782, 174,998 in all, which is
29%, 217% and 56% over. The estimates leave out storage and counting that the specified function
needs. In the partition the largest parts are the received bitmaps (about 4,400 cells in the four
RX checkers) and the queues held in flops at the crossbar input (about 3,500) and towards the
banks (about 1,000). At the top they are the banks' pipelines, credit counters and queues, the
crossbar's landing slots and send registers, the register block's counters, the return lists, and the resync
fences and port registers of the top's own logic. Apart from the window size, which is at the smallest accepted
value, no logic was added or removed to approach a size.

The ``cells`` setting of the locked limits is twice each level's estimate, 48,000 for the
partition and 32,000 for the top. It is the basis of the sign-off size check, which holds each
level's synthesized netlist, buffers and ties aside, to at most 1.5 times the setting (72,000 and
48,000 cells), and it is not a planned size. Buffers and ties aside, the partition has 28,115
cells and the top 47,313.

The repair of a returned link (section Return of a failed link) adds about 2,550 cells to each
bank and 16 flops for the held links in the top's own logic, and nothing to the partition. Of
the 553 flops that it adds to a bank, 480 hold the 16 list entries of 30 bits (valid, link,
index and a 14-bit sum). The rest hold the per-link flags, the pick, the entry in the pipeline
and the add stage. Each entry's word and link have one clock gate and its sum another, so the
entries need no hold multiplexer. The main logic is the index compare (shared by the discard,
the clear and the sweep), the link compares behind the per-link flags, the due test and the
pick, and the one read port that the pick and the add share. No SRAM is added.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Serves
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - every unit except the register port's own side
   * - ``reg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``core_clk``
     - the register port and the register block's request side
   * - shift
     - 10.0 ns (100 MHz) on both clock ports
     - scan shift

Setup uncertainty is 33 ps and hold uncertainty 8 ps on every clock in every mode. Setup is timed
at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation and 10% on the SRAMs,
whose views are typical only. Timing figures that rest on those SRAM views are estimates.

The only crossing between the clocks is the register block's handshake. Its request and
acknowledge each pass one ``rtx_sync``, and the address, write data and read data are held
stable while the handshake runs, so they cross as qualified data.

Reset sequence
--------------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. No flop has an asynchronous
reset or set, because the ASAP7 scan flops have none. Each pin feeds only the D input of its own
``rtx_sync``, which itself has no reset, so both assertion and release are synchronized. The
synchronized reset then runs through a delay line of four flops.

* The synchronizer's output (``rst_warn``) lowers every output that grants a transfer, from the
  output's own port register. These are ``qm_upd_ready``, ``lg<g>_rx_credit`` and ``lg<g>_ready``
  in the core domain and ``reg_ack`` in the register domain. ``lg<g>_tx_valid`` is lowered on
  the same edge, because the engine sends no cell while ``lg<g>_ready`` is low.
* The internal reset (``core_rst_int`` in the core domain) is the last stage of the delay line.
  It asserts four cycles after ``rst_warn``, so that a transfer accepted just before the granting
  outputs fell leaves the port registers before the logic behind them is reset. It is a
  synchronous signal and is timed like data.
* The granting outputs are held low while any stage of the line is asserted. On release they
  rise only after the internal reset, the partitions' own resets and, for ``qm_upd_ready``, the
  banks' clear have finished.

The table counts rising edges of ``core_clk`` from the first edge at which the synchronizer sees
the pin's new value. In silicon the synchronizer can resolve one edge later.

.. list-table:: Core reset at the top
   :header-rows: 1

   * - Edge
     - Assertion
     - Release
   * - 1
     - first synchronizer stage asserted
     - first synchronizer stage released
   * - 2
     - ``rst_warn`` asserted
     - ``rst_warn`` released
   * - 3
     - granting port registers and ``lg<g>_tx_valid`` load 0, delay stage 1 asserted
     - delay stage 1 released
   * - 4 to 6
     - delay stages 2 to 4 asserted, ``core_rst_int`` with stage 4
     - delay stages 2 to 4 released, ``core_rst_int`` with stage 4
   * - 7
     - flops take their reset values
     - first edge out of reset
   * - 8 and later
     - 
     - partitions leave reset, ``lg<g>_ready`` rises, banks clear for 2,048 cycles, then
       ``qm_upd_ready`` rises

A transfer can therefore be taken on edges 1 to 3, and none is taken after edge 3 until the
granting outputs rise again. The register domain has the same synchronizer and delay line in
``reg_clk``, with ``reg_ack`` as its granting output.

Each partition receives its ``core_rst_n`` from the top's delay line as a synchronous signal. It
registers it through its own ``rtx_sync`` and holds ``lg_ready``, ``lg_rx_credit`` and
``lg_tx_valid`` low from a copy of the first of these stages, one cycle before its internal
reset. The top drives the partitions from its second delay stage, so the partitions' internal
reset acts on the same edge as the top's.

Both clocks must run while their reset is asserted, and each reset pin must stay low for at
least three cycles of its own clock.

Reset of one domain alone
-------------------------

A reset of one domain leaves the other domain running.

A core reset alone clears the whole core domain. Every link restarts with the link-init exchange,
the banks clear their words, and the framer credits restart when ``lg<g>_ready`` rises. The
register block's core side returns to idle and the configuration registers return to their reset
values. A register access whose request is still held by the register side is performed after
the core reset ends and is then acknowledged, so a write held across a core reset leaves the
written value, not the reset value.

A write's acknowledge can reach the master after the pin fell while the internal reset clears
what was written, because the acknowledge crosses to ``reg_clk`` through its synchronizer. The
register side therefore watches for a core reset from the capture of an access until three cycles
after its acknowledge has fallen, through a third crossing, the core side's reset level (high
from ``rst_warn`` until the core side is released). A core reset that began before the master took
``reg_ack`` is seen within that time. If one is seen and the access was a write, the register
side raises its request again without a second ``reg_ack``, and the core side performs the held
write once its reset ends. The next access waits for the watch and any repeat. A write whose
``reg_ack`` came up to about six ``reg_clk`` cycles before the pin fell can therefore keep its
value as well.

A register reset alone returns the register side to idle and drops its request. An access that
the core side has already seen may still be performed, and its acknowledge is not delivered. The
core domain keeps running and the configuration keeps its values.

A register reset that comes after the ``reg_ack`` of a write does not drop the write's repeat. When
the register reset begins, the watch ends at once and raises the repeat if it has seen a core
reset. When the internal reset acts while the core side is in reset and a repeat is raised or
still due, the register side keeps it through its reset, with its request lowered, and raises it
again once the internal reset ends, before it takes any new access. The core side performs it
when its own reset ends. A core side that is out of reset by then has already performed a repeat
that was raised, because the watch raises it no later than the ``reg_clk`` cycle before the
internal reset acts, and the core side takes a raised request within three ``core_clk`` cycles,
less than one ``reg_clk`` cycle. A kept repeat is
dropped if the core side's reset level is seen low while the register side's internal reset still
acts. That clears whatever the flops held at power-up, which is why ``reg_rst_n`` must not rise
before ``core_rst_n`` at power-up or after scan shift (integration guide, section Clocks and
resets). The cost is that a register reset that is still acting once the core side has left its
reset drops a repeat that was still due. The core side's reset level crosses to ``reg_clk`` about
eight ``core_clk`` cycles and two ``reg_clk`` cycles after ``core_rst_n`` rises, and the register
side's internal reset ends six ``reg_clk`` cycles after ``reg_rst_n`` rises, so the repeat is kept
whenever ``reg_rst_n`` rises at least 13 ns before ``core_rst_n``.


Modes and test
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - Revision
     - Clocks
     - Port budgets
   * - ``func``
     - base
     - ``core_clk`` 1.111 ns, ``reg_clk`` 4.0 ns
     - base budgets
   * - ``shift``
     - base
     - both at 10.0 ns, ``scan_en`` high
     - scan paths only
   * - ``eco_func``
     - ECO
     - as ``func``
     - ECO budgets
   * - ``eco_shift``
     - ECO
     - as ``shift``
     - scan paths only

The ECO revision names its modes apart so that its tighter budgets bind in its own sign-off
configuration while the base budgets stay locked for ``func``. The budgets are listed in the
integration notes, section Port budgets.

Scan is full scan with muxed scan flops. The flow swaps the flops for ``SDFH`` cells after the
floorplan and stitches the chains by location after global placement, with the project's own odb
script, because ``scan_replace`` fails on ASAP7. The ``SDFH`` cells have only a QN output, so each
stage inverts. Each chain stays in one clock domain and no chain ends on a synchronizer's first
stage.

.. list-table:: Scan chains
   :header-rows: 1

   * - Top chain
     - Clock
     - Where
   * - 0 to 15
     - ``core_clk``
     - partition ``g`` chain ``c`` as top chain ``4 * g + c``
   * - 16 to 24
     - ``core_clk``
     - the top's own flops
   * - 25
     - ``reg_clk``
     - the top's register side

In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread, except that the top connects its
chains 0 to 15 to the partitions' scan ports. Clock gating uses ``rtx_clock_gate`` around
``ICGx1_ASAP7_75t_R`` with ``scan_en`` on its test enable. Gates are used on large register groups
that load rarely, such as the crossbar queues and the bitmaps of idle links, not on single
flops.


Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Wrapper and macro
     - Size
     - Outline (um)
     - Count
     - Contents
   * - ``u_cell_ram<l>``
     - ``rtx_sram_256x64``, ``fakeram_256x64``
     - 256 x 64
     - 16.72 x 42.0
     - 4 per partition
     - the sent cells of link ``l`` awaiting ack, at their window slot
   * - ``u_meta_ram<l>``
     - ``rtx_sram_256x32``, ``fakeram7_256x32``
     - 256 x 32
     - 8.36 x 42.0
     - 4 per partition
     - send time, retry count and queue of each window entry
   * - ``u_state_ram``
     - ``rtx_sram_2048x39``, ``fakeram7_2048x39``
     - 2048 x 39
     - 20.33 x 166.6
     - 1 per bank
     - the state words of the bank's 2,048 queues

All three are single port with one access a cycle. A read returns its data after the clock edge
that takes the address, and the data is used only in the next cycle, because the output is
unknown after a cycle in which the macro was not enabled. The bank registers its read data
before use, and only the parity check of the word is computed from the macro output in that
cycle. The macro views give 218 ps clock to output and 50 ps setup and hold, which are
typical figures.

.. list-table:: Meta RAM word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:16]
     - send time, bits 15 to 0 of a free-running cycle counter, or bits 18 to 3 once the entry's
       retry count has reached ``RETRY_LIMIT``
   * - [15:13]
     - retry count, saturating at 7
   * - [12:0]
     - queue

A link sends one cell in four cycles on average, so its meta RAM has three free cycles in four for
replay updates and the timer's reads. Window slots are counted modulo ``WINDOW_ENTRIES`` beside
the 12-bit sequence numbers, so at 160 entries words 160 to 255 of both window RAMs are unused.


Cells
=====

Each link group's TX and RX ports carry one 68-bit cell a cycle, shared by its four links. The
bit layout is in the interface manual, section Cell format.

.. list-table::
   :header-rows: 1

   * - Kind
     - Carries
     - Sequenced
     - Kept in the window
   * - request, grant
     - queue, amount, sequence number
     - yes
     - yes
   * - resync
     - queue, outstanding count, stamp, the sender's expected number
     - no, but in order with request and grant cells
     - no
   * - ack
     - base number and a 16-entry received map
     - no
     - no
   * - NACK
     - sequence number and a busy flag
     - no
     - no
   * - link-init
     - request or reply flag and a sequence number
     - no
     - the request is repeated until answered

Sequence numbers are 12 bits and all arithmetic on them is modulo 4,096.


Link protocol
=============

The rules in this section are per link, and both ends of a link run the same protocol. The
verification plan, section Protocol models, describes how the rules are model-checked, and
section Model findings below lists what the models found.

Sending
-------

The TX sequencer takes cells from the link's crossbar queue in order. A request or grant takes
the link's next sequence number (``next_seq``, which then increments), is written to the cell RAM
at its window slot and to the meta RAM (send time now, retry count 0, queue), and is sent. A
resync is stamped with ``next_seq`` without consuming it and with the link's RX expected number
``E``, is sent and is not kept. A resync can also be void, and is then discarded unsent (section
Resync rule).

The window holds ``next_seq - head_seq`` entries, at most ``WINDOW_ENTRIES``. When it is full the
link's queue waits, resyncs included, so that resyncs keep their order with request and grant
cells. The queue also waits while the link is in ``init_wait`` or owes the far end an init reply,
and for one cycle while the timer writes back a timeout replay to the link's meta RAM.

The TX port sends one cell a cycle for the four links. It serves three classes round-robin when
more than one waits: replays, control cells (ack, NACK and link-init) and the in-order queue of
new and resync cells. Within a class the links are served round-robin. A cell is sent only with a
framer credit for its link.

Acks and the window
-------------------

An ack carries a base ``b`` and a map. The base is cumulative, so every entry before ``b`` has
been received, and ``b`` itself may have been received in the last few cycles while ``E`` catches
up, in which case it is at worst replayed once more. ``map[i]`` set means that entry ``b + 1 + i``
has been received (``i`` from 0 to 15). The sender ignores an ack whose base lies outside
``head_seq`` to ``next_seq``. Otherwise every entry before ``b`` retires and the window head moves
to ``b`` in one cycle. A retired slot can be reused at once by a new cell.

The sender keeps only the latest ack's base, as its head, and its 16-bit map, not a bitmap of
``WINDOW_ENTRIES`` bits, and makes no search over the window. This is exact because the
receiver's state only grows between link-inits, so the newest ack holds every earlier one. An
entry that the kept map marks is not replayed, and it retires when a later base passes it. The
wide acked bitmap that the plan named as a timing risk at the window head does not exist.

NACKs, timeouts and replay
--------------------------

* A plain NACK (busy 0) for an entry in the window replays that entry at once. A NACK for an
  entry that has been acknowledged, by a base or by the kept map, or outside the window, is
  ignored. While the link's replay register is busy one plain NACK is held, and a later one
  replaces it.
* A busy NACK (busy 1) replays the entry after ``BACKOFF`` cycles. The replay leaves the TX pins
  ``BACKOFF`` + 9 cycles after the NACK at the RX pins (10 for a ``BACKOFF`` of 0), plus any wait
  for the TX port or for the link's other replays. Each link holds up to four busy NACKs waiting
  for their back-off, and a further one is ignored, because the timeout recovers the cell.
* The timer flags an entry whose age (now minus send time, 16-bit modular) exceeds ``TIMEOUT``.
  The flag carries the entry's sequence number, and it is acted on only while that number is
  unacknowledged in the window. The entry is then replayed, its retry count increments,
  saturating at 7, and its send time becomes now. Only timeouts count toward the retry limit.
* A link-init request from the far end clears the kept map and replays every entry of the window
  from the head to ``next_seq``, without charging retry counts.

NACK replays, plain or busy, change neither the send time nor the retry count. A replay reads
the cell from the cell RAM in the cycle in which the TX arbiter grants it. A chosen replay is
dropped if an ack retires its entry before that grant, so a slot that is retired and reused while
a replay waits does not send the new cell in place of the old one. Extra copies on the wire are
harmless because the receiver drops duplicates.

The timer reads every entry of a link's window at least once every ``4 * WINDOW_ENTRIES`` cycles
while the link sends no more than one cell in two cycles. A timeout replay therefore follows the
send by more than ``TIMEOUT`` and at most ``TIMEOUT + 4 * WINDOW_ENTRIES`` cycles, plus any wait
for the TX port. Because ages are 16 bits, ``TIMEOUT`` values up to 64,511 are supported.

Retry limit and failed links
----------------------------

When a timeout brings an entry's retry count to ``RETRY_LIMIT``, the link is marked failed
(``sts_link_failed``, the register ``LINK_FAILED`` and the counter ``link_failures``). Nothing is
discarded. Sequence numbers, windows and received bitmaps are kept at both ends and the entry
goes on being replayed. From the limit on, the entry's send time is kept in units of eight cycles
and its age is measured in the same units against ``TIMEOUT``, so its replays are at least
``8 * TIMEOUT`` cycles apart. Every such timeout marks the link failed again, and the failed flag
clears when the window head advances. A ``RETRY_LIMIT`` of 0 never marks a link failed.

A link whose far end never answers link-init has an empty window, so no entry can reach the retry
limit. Its init request counts instead. When ``RETRY_LIMIT`` init requests in a row have each gone
unanswered for ``TIMEOUT`` cycles, the link is marked failed in the same way. The flag clears when
``init_wait`` clears, by the far end's init request or by its reply. The init requests go on every
``TIMEOUT`` cycles meanwhile, so a far end that comes up later is found.

The bound is about ``RETRY_LIMIT * TIMEOUT`` cycles from the first init request, 14,336 cycles
(15.9 us) at the reset values. It equals the time in which a sequenced cell that is never
acknowledged marks its link failed, and the far end answers an init request within one round
trip, which ``TIMEOUT`` must exceed anyway, so a live far end is marked failed only if
``RETRY_LIMIT`` init cells in a row are lost. Until the flag is set, the cells queued for the
link use up its crossbar credits and ``qm_upd_ready`` can fall for the whole bound. A testbench
that wants a short bound writes ``RETRY_LIMIT`` and ``TIMEOUT`` before the banks' clear ends.

A far end that stops answering in mid-run is found by the timeouts of the window's head entry.
Each timeout replay follows the previous send by at most ``TIMEOUT + 4 * WINDOW_ENTRIES`` cycles,
because of the timer's scan, so the link is marked failed at most
``RETRY_LIMIT * (TIMEOUT + 4 * WINDOW_ENTRIES)`` cycles after the head entry's first send,
18,816 cycles (20.9 us) at the reset values. The window fills within about 640 cycles, and from
then on the link's updates wait for crossbar credits, so ``qm_upd_ready`` can be low for every
link for most of that bound. A ``RETRY_LIMIT`` of 0 marks no link failed by either rule, so a far
end that never answers, or stops answering, holds ``qm_upd_ready`` low until it returns. A far
end that returns without a reset after the limit is seen at the head entry's next replay, up to
``8 * TIMEOUT`` cycles later, and the updates of that interval are discarded.

While a link is failed, queue-manager updates for it never wait for a crossbar credit, so one
dead link cannot hold the update port. A request is applied and its cell is discarded. A credit
update is applied with its grant deferred (``g`` is 0 and the amount stays in the credit
balance), so no credit is lost with a discarded grant. Both are counted in ``down_discards`` when
a cell would have been sent (section Credit rules). Cells that were queued for the link before
it failed stay in its ``xb_in`` queue and are sent when it returns. Link-init is used only after
a reset, not at the retry limit, because a realignment there would lose or repeat cells.

Return of a failed link
-----------------------

A request whose cell was discarded leaves the requesting end's count above the far end's by the
discarded amount. When the link returns, each such queue is repaired by an ordinary request cell
that carries the sum of its discarded amounts, ahead of the cells of the link's new queue-manager
updates. Request cells commute with every other cell of their queue, so a repair needs no stamp
and no fence, a cell of the far end that crosses it does no harm, and it is numbered, kept in the
window, replayed and acknowledged like any request. The far end applies it as if the discarded
cells had arrived late, and answers it with a grant.

Each bank keeps a return list of 16 entries. An entry holds a word index, the link and the sum
of the amounts discarded for that word. When a bank discards the cell of a queue-manager request,
it takes a free entry in the request's compute cycle, or adds the amount to the word's entry in
the cycle after it. A clear of a listed word removes every entry of the word, because the clear
reaches the far end by the requesting end's next resync. An entry already in the pipeline is
cancelled there, and its repair is not sent.

Once the link is no longer failed, every entry of the link is due. The lowest due entry whose
link has a crossbar credit, or gets one back in that cycle, is picked a cycle ahead of the intake,
so a link without a credit does not hold back the repairs of another. The pick is void in a
compute stage that can change the list (a discarded request, a clear or a repair) and in the
cycle after it, and other compute stages leave it alone. The bank's intake takes the picked
entry ahead of queue-manager updates and received cells, after an owed grant, once it still holds
a crossbar credit for the link and room in its cell queue. A credit of the link that comes back
therefore goes to a due repair in the first cycle in which it can be reserved (section Credit
rules). The entry passes the read-modify-write pipeline, which leaves
the word unchanged, and in the compute stage the bank sends ``request(q, sum)`` on the link and
removes the entry. A word that no longer names the link has its entry removed without a cell,
and a link that has failed again keeps it. One entry is in the pipeline at a time, and a request
discarded while its word's entry is in the pipeline takes a second entry.

From the first listed word of a link until every bank's repairs of it have been numbered by the
TX sequencer, the link is held. The banks then take no queue-manager request or credit update for
it, so every repair is numbered before the cell of any such update. The hold keeps back nothing
else. A received request on the link reserves a reply credit as on any other link, behind a due
repair of its bank (section Credit rules), and an owed grant of the link is issued during the
hold. A grant names a queue that this end grants, which is
never listed, so it cannot pass a repair of its own queue. While the link is failed its
queue-manager updates are applied and discarded as before, and the hold changes nothing. After
the return the held updates wait in the queue-manager port, as any update waits for a crossbar
credit, so ``qm_upd_ready`` can fall for every link while the repairs are sent.

Each bank registers the links that its list holds, one flag a link. A bank's cells to one link
reach the link's ``xb_in`` queue in the order the bank sent them, and the TX sequencer takes them
and returns their credits in that order. So once the credits of the link that were out when the
bank sent its last repair have come back, that repair has been numbered. Each bank keeps this
number for every link in a count of 0 to 2, and in every cycle it updates the count as follows:

* While the link's flag is set, the count is loaded with the link's credits that are out, which
  is two less the bank's credit count, less one if a credit of the link returns in that cycle.
* Otherwise the count is first cut to the credits that are out, and then lowered by one if a
  credit of the link returns in that cycle and the count is not 0.

The bank's part of the hold is the flag or a count that is not 0. The top registers the hold
of each link from the four banks' parts, so the hold ends in the cycle after the first one in
which no bank's flag is set and every bank's count is 0. A bank takes a queue-manager update of
the link only from that cycle on.

The flag follows the list one cycle late, so its last cycle is the one after the compute stage
that removes the link's last entry, in which the last repair is pushed into the bank's cell
queue. The repair's credit was reserved at the intake at least four cycles before and is counted
as out, and a credit that returns in that cycle belongs to a cell ahead of the repair. The load
can also count the credit of one update picked after the repair. Its cell is numbered after the
repair and adds one cell at most to the wait. If that update releases its credit without a cell,
the cut removes it from the count in the next cycle, so a count never stays above 0 once all of
the link's credits are back at the bank. Grants, owed grants and resyncs
that the bank sends after the flag's last cycle do not change the count and do not lengthen the
hold. A link that fails again keeps its entries, or takes new ones for its discards, so its
flags load the counts again, and the hold changes nothing while the link is failed. Each link
has its own flags and counts, so links that return together are held and released apart.

The lag of the flags at the start is harmless, because entries are made only while the link is
failed, long before it returns. A request taken while the link is failed and computed after its
return is the one exception. Its repair can then follow the link's first new cells, which is
harmless because a repair commutes with every other cell of its queue.

The sweep skips a listed word and counts it in ``resyncs_skipped``, because its count holds
amounts that the repair has still to carry. A resync read before the discard carries a count
without them, and one read after the repair was issued follows the repair on the link.

The return takes, for the bank with the most entries of the link, one pass of the pipeline per
entry, at least five cycles each, and the wait for a crossbar credit per entry, after which the
last repair reaches the TX sequencer within the 23-cycle way of section Resync rule. With 16
entries and no other traffic the hold ends about 100 cycles after the return. A credit is
returned as soon as the TX sequencer takes the cell, so the credit wait is short, unless the
link's window is full, as after a return at the retry limit. The hold then lasts until the
window has room for the repairs, as any cell of the link waits then.

The hold ends four cycles after the TX sequencer numbers the last counted cell, which is each
bank's last repair or the one cell behind it. The credit passes the sequencer's output register
and the crossbar's credit register, the count reaches 0 at the next edge, and the top's register
clears at the one after. Grants that a far end's steady requests draw during the hold take the
link's credits, but only those reserved before a bank's last repair was sent are counted, so
once the repairs are sent a far end that never pauses cannot keep the link held. With the link's window not full and its
framer credits returned, the TX sequencer takes a cell of the link at least once in 12 cycles
(one turn in three for the in-order class, shared by four links), and the counted cells find at
most seven cells ahead of them in the link's ``xb_in`` queue. Under steady far-end requests the
hold therefore ends at most about 130 cycles after the last repair's compute stage: the 23-cycle
way, eight cells at 12 cycles each and the four cycles above. The last repair's request cell
leaves the TX pins at least 10 cycles after its compute stage, and the cell of an update taken
when the hold ends leaves them about 13 cycles after the end when it waits for nothing. At the
pins, the first cell of an update held for the link therefore leaves at most about 130 cycles
after the last repair's request cell, plus any wait for a crossbar credit or behind other cells
of the link.

Steady far-end requests delay the repairs themselves only a little. A received request of the
link can reserve a credit that comes back while an entry of the link is due only in a cycle in
which no entry can be picked: from a repair's pick to the cycle after its compute stage (four
cycles), and in and after a compute stage that can change the list. Every other such credit goes
to a repair. Each repair therefore waits for at most one credit of its link to come back after
the previous repair, which is at most about 130 cycles after that credit's cell left the compute
stage, by the way counted above, and a few cycles when the link's ``xb_in`` queue is short. The
far end's requests cannot keep a bank's repairs waiting beyond this at any rate. Queue-manager
requests of another failed link that the bank discards at its full rate of one every second cycle
void every pick, and hold the repairs until they pause.

The hold costs each bank 32 flops, the counts of its 16 links, and the top its 16 registered hold
flags. Each count is held as a two-bit thermometer code, as is the bank's crossbar credit count of
the link, so the cut is an AND of the two codes and the decrement a shift.

A bank's list holds 16 words. A word discarded while the list is full is not entered, and its
count is repaired only by a sweep resync on a quiet link. The discard is counted in
``down_discards`` as any other.

Receiving
---------

Each link's RX side keeps the expected number ``E`` (every earlier number has been received), a
received bitmap of ``WINDOW_ENTRIES`` bits indexed by the offset from ``E``, and the flag
``init_wait``. For a request or grant with sequence number ``s`` and ``d = (s - E) mod 4096``:

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - ``init_wait`` set
     - drop, no ack
   * - ``d < WINDOW_ENTRIES`` and ``received[d]`` set
     - drop as a duplicate, ack pending
   * - ``d < WINDOW_ENTRIES``, not received, room in the queue to the banks
     - accept and pass to the banks, set ``received[d]``, ack pending
   * - ``d < WINDOW_ENTRIES``, not received, queue to the banks full
     - drop without marking and send ``NACK(s, busy 1)``
   * - ``d >= 4096 - WINDOW_ENTRIES``
     - drop as an old duplicate, ack pending
   * - otherwise
     - drop as beyond the window, count

``E`` advances by 0, 1 or 16 a cycle, by 16 when the next 16 entries have all been received and
otherwise by 1 when the next one has. The step is decided a cycle ahead from the next bitmap, so
that the selects of the 160-bit bitmap come from a register. While cells beyond ``E`` have been
received and ``E`` has not, a gap NACK ``NACK(E, busy 0)`` is sent once ``E`` takes its value and
again 65 cycles after each one while ``E`` keeps it (the RX checker compares six bits of its cycle
count, and the repeat follows the compare by a cycle). It carries ``E`` as it stands when the NACK
is sent. The repeat is there because a sender holds only four busy NACKs a link and ignores a
further one (section NACKs, timeouts and replay). Under a busy load the cell at ``E`` can meet a full bank
queue again on its replay and draw a busy NACK that the far end ignores. Without the repeat it then
waits for the far end's ``TIMEOUT`` while the far end's window fills behind it, and every bank
loses the far end's new cells meanwhile. A repeat that crosses the replay draws one extra copy,
which is dropped as a duplicate.

Each link has a FIFO of four busy NACKs, and a busy NACK that finds it full is not sent, because
the sender's timeout recovers the cell. Ack pending is one flag per link. The control class sends
``ack(E, received[1..16])`` as the bitmap stands when the ack leaves, so pending acks merge and an
ack takes no more of the port than is free. Under light load every received cell gets its own
ack. A link has at most one control cell waiting, chosen in this order: init reply, init request,
gap NACK, busy NACK, ack.

Ack and NACK cells go straight to ack and replay and do not wait behind data cells. A cell of an
invalid kind is dropped and counted. The queues to the banks are the partition's ``xb_out``
queues, two cells for each bank. The RX port does not stall on the banks.

Link-init
---------

After a core reset every link sets ``init_wait`` and sends ``init(request, next_seq)``, repeated
every ``TIMEOUT`` cycles until a reply arrives. Meanwhile no request, grant or resync is sent and
no sequenced cell is accepted or acknowledged. A link whose requests go unanswered is marked
failed after ``RETRY_LIMIT`` of them (section Retry limit and failed links).

* On ``init(request, s)``, whether ``init_wait`` is set or not: ``E`` becomes ``s``, the received
  bitmap clears, ``init_wait`` clears, ``init(reply, head_seq)`` is sent before any new cell, and
  every entry of the window is replayed from the head, including entries that the kept ack map
  marks. An init request that arrives while the link still owes a reply is answered by that
  reply.
* On ``init(reply, s)`` while ``init_wait`` is set: ``E`` becomes ``s``, the received bitmap
  clears, ``init_wait`` clears and the link stops sending init requests. New cells may then go.
* An init reply while ``init_wait`` is clear is stale and is ignored.

Either kind of init that loads ``E`` also clears the link's pending ack, its gap NACK flag and its
busy NACK FIFO. The reply carries the replying end's oldest unacknowledged number, so the reset
end expects exactly the cells that are still owed to it. The whole window is replayed because
the reset end has lost every cell that it had accepted but not yet applied, although its acks
may already have named them.

A reset of one end loses or repeats only these cells, which the message model checks:

* lost are the reset end's window entries that the far end had not accepted, the far end's cells
  that the reset end had accepted but not yet applied to its banks, and the reset end's queue
  state and its cells not yet numbered,
* repeated are cells that were in the surviving end's window at the reset, acknowledged by the
  map or not, which can be applied once before the reset and once after,
* every other cell is applied exactly once.

Resync rule
-----------

Only the requesting end of a queue sends its resyncs, and only the granting end applies them.

The requesting end knows every request it made, so after a reset of either end its count is the
right one. The role bit of the state word tells the two ends apart (section State word). If both
ends sent resyncs, two resyncs of one queue read at nearly the same time would cross on the wire,
pass every test below at both ends and swap two counts that differ. Sweeps that start together
after a common reset read every word at both ends within a few cycles of each other in every
round, so the swap would repeat each round.

A resync carries absolute state, so it must neither pass nor be passed by the request and grant
cells of its queue. Resyncs therefore travel in the link's in-order queue in the order the banks
issued them. A received ``resync(stamp t, queue q, outstanding o, peer_expected p)`` is applied
only if all of these hold:

* ``init_wait`` is clear,
* ``t`` equals ``E`` and the received bitmap is empty,
* ``p`` equals the receiver's own ``next_seq`` on this link and its window is empty,
* the queue to the banks has room,
* ``p`` equals the link's issue count when the resync reaches the bank's compute stage.

The RX checker tests the first four, and the bank the last. The third means that every cell which
the receiver has numbered on this link had been received by the resync's sender when it stamped the
resync, and that none is in flight. The issue count extends this to cells that the receiver's banks
have applied but the TX sequencer has not yet numbered, which wait in a bank's cell queue, the
crossbar or the ``xb_in`` queue. The top keeps one issue count per link, 12 bits wide, of the
request and grant cells that the four banks have issued on the link, repairs of a returned link
among them. It starts at 0 with
``next_seq`` at a core reset and runs ahead of ``next_seq`` by exactly the cells on that way. A
request whose cell was discarded on a failed link and a grant that was deferred are not issued and
not counted, because they never take a sequence number. A resync that fails a test is dropped and
counted (``resyncs_dropped``), and a later round repeats it. Resyncs are not acknowledged.

At the sender the resync must describe the bank at the sweep's read, so ``p`` must count no cell
that ``o`` does not hold. A resync is therefore void in two cases:

* at the read, while a cell that the link's RX checker accepted is still on its way to a bank,
* after the read, when the link's RX checker accepts a request or grant, or loads ``E`` from a
  link-init, before the TX sequencer stamps the resync.

The first case is tested in two places. The top keeps a count per link and bank of received
cells between its landing slots and the bank's compute stage. The sweep skips the resync (counted
in ``resyncs_skipped``) when the count for the word's link and the sweep's bank is not 0 in the
sweep's compute cycle, or when such a cell has reached a landing slot on the last edge. Cells still in the partition are covered by the TX sequencer, which also covers the second
case with two kinds of guard, loaded with 31 cycles and counting down to 0:

* one per link, loaded in every cycle in which the link accepts a request or grant or loads
  ``E``,
* one per link and bank, loaded in every cycle in which the link holds a cell for that bank in
  the bank's ``xb_out`` queue or the partition's output register.

A resync that enters the link's ``xb_in`` queue while the guard of its link or the guard of its link
and bank is not 0, or while either loads, is void, and so is a queued resync when the link accepts a
request or grant or loads ``E``. The 31 cycles cover the way from the sweep's read through the bank
and the crossbar to the ``xb_in`` queue. That way takes at most 23 cycles: the bank's data and
compute stages (2), up to three cells ahead of the resync in the bank's cell queue, each behind at
most three cells of other banks at the crossbar output (12), the resync's own turn there (4), and
the registers from the cell queue through both crossbar registers to the ``xb_in`` queue (5).
Every cell in the queue already holds its crossbar credit, so none waits for one. The guard
leaves eight cycles of margin.

A void resync is not sent. It leaves the queue in a cycle without a grant of the in-order class,
its crossbar credit returns, and it is counted in ``resyncs_dropped``. When a void resync has
waited seven cycles, the in-order class pauses for a cycle to let it leave. On a busy link most
resyncs are skipped, dropped or voided, so the sweep repairs a queue only once its link goes
quiet.

Only the bank that holds a queue issues and applies that queue's cells, so a cell on its way to
another bank cannot change the resync's queue. The tests of cells on their way to a bank are
therefore made per link and bank, which keeps a link that receives steadily from voiding every
resync. The other tests are made per link, because sequence numbers are per link. A cell of another
queue can still void or drop a resync whose own queue is settled, which costs only a repeat in the
next round. The bank's compare sees every cell that its own bank issued before the resync, and the
cells of the other banks up to two cycles late, which concern other queues alone. The compare is
modulo 4,096, like every sequence number. It can pass wrongly only if the issue count has moved on
by a whole multiple of 4,096 while the resync waited between the RX checker and its bank.


Partition pipelines
===================

Every partition input is registered first and every output leaves from a flop.

RX path
-------

A cell at ``lg_rx_data`` passes the partition input register and the classify stage, which
decodes its link and kind. Acks, NACKs and link-init cells go to the link's ack and replay unit.
Request, grant and resync cells go to the link's RX checker, which applies the receiving rules in
one stage, updates the received bitmap and writes an accepted cell into its bank's ``xb_out``
queue. The cell leaves from the partition output register. The engine returns one RX credit for every cell
that it took from the port, dropped or not.

A received request or grant is in its bank's compute stage 9 cycles after it was at the RX pins
when nothing waits. The path holds nine registers: the top's RX port register, the partition input
register, classify, the bank queue that the RX checker writes, the partition output register, the
landing slot, and the bank's issue, data and compute stages. Waiting adds at most about 63 cycles. At most three
cells of its partition for the same bank lie ahead of it, one in its bank queue and two in the
landing slots. The bank takes its four partitions' slots round-robin, so at most 15 received
cells go before it, and while queue-manager updates wait as well the bank takes a received cell
at least once in four cycles (60 cycles). The partition's round-robin over the banks adds at most
3. Each sweep slot, owed grant and repair that the bank's intake serves first adds up to 4 cycles
more, and a received grant also waits for every cycle in which ``qm_gnt_ready`` holds a grant word
back while the bank's grant queue is full.

Ack and replay
--------------

Each link's unit applies acks, moves the window head and chooses one replay at a time, in this
order of priority: a NACK in the current cycle, a NACK held while the replay register was busy, a
busy NACK whose back-off has ended, a timeout, and the replays after a link-init request. Every
source but the current NACK waits in a cycle in which an ack arrives, so that it is checked
against the head that it will be held against. The chosen entry is checked against the window
and the kept ack map, and its slot is registered for the TX arbiter. The timer writes back the
retry count and send time of a timeout replay.

TX sequencer
------------

The sequencer holds the four links' ``xb_in`` queues of eight entries, each entry tagged with its
bank and with a void bit for the resync rule. Its guard of each link and bank reads whether the
bank's ``xb_out`` queue or the output register holds a cell of that link. It takes the head
of a link's queue under the conditions of section Sending, writes request and grant cells to the
cell and meta RAMs, and returns the entry's crossbar credit (link and bank). A void resync at the
head is discarded in a cycle without a grant of the in-order class and returns its credit the same
way. The arbiter chooses one cell a cycle among the three classes. The cell is rebuilt in the TX
arbitration register, from the cell RAM for a replay, and leaves from the partition output register.
Each link's TX credit counter is 8 bits and saturates.

Stale-credit timer
------------------

The timer reads the meta RAM of each link in the cycles that new cells leave free, walking the
window from head to ``next_seq``, and flags entries whose age exceeds ``TIMEOUT``. It holds one
flag per link, with the entry's sequence number, until ack and replay takes or drops it, and an
expired entry found meanwhile is left for the next pass. A taken flag is followed by the write-back
of the entry's retry count and send time, which is dropped if the entry has left the window.

Single-port arbitration
-----------------------

Each link's cell RAM serves the write of a new cell and the read of a replay. The TX arbiter
grants one cell a cycle for the whole partition, so the two do not meet. Each meta RAM serves the
write of a new cell, the timer's write-back of a timeout replay and the timer's read. A pending
write-back goes first and holds the link's new cells for one cycle, so that it never waits behind
them while its slot is retired and reused. A new cell's write goes ahead of the timer's read,
which is issued again in the next cycle.

NACK-to-replay path
-------------------

From a NACK at the top's RX pin to the first replayed cell at the top's TX pin, the path holds
eight registers. The replayed cell reaches the TX pin eight cycles after the NACK was at the RX
pin, within the limit of 10 cycles, leaving two cycles of margin. The bound holds
without contention, that is, with no other cell waiting for the partition's TX port, a TX credit
for the link and no other access to the link's cell RAM.

.. list-table::
   :header-rows: 1

   * - Register
     - Level
     - Work in the cycle before it
   * - 1 RX port register
     - top
     - pin to flop
   * - 2 input register
     - partition
     - wire across the top
   * - 3 classify
     - partition
     - decode kind and link, route the NACK
   * - 4 ack and replay
     - partition
     - window check of the NACKed number, slot computed
   * - 5 cell RAM read
     - partition
     - class and link round-robin, SRAM address and enable
   * - 6 TX arbitration
     - partition
     - cell rebuilt from the RAM data
   * - 7 output register
     - partition
     - none
   * - 8 TX port register
     - top
     - wire across the top


State banks
===========

State word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [38:25]
     - credit balance
   * - [24:11]
     - outstanding requests
   * - [10:7]
     - link on which the queue's cells go
   * - [6]
     - role, 1 at the requesting end of the queue and 0 at the granting end
   * - [5:1]
     - sweep epoch, the round in which the word was last written, or 31 for a word cleared
       after reset. The sweep tests only for 31 (section Sweep)
   * - [0]
     - even parity over [38:1] (the bit equals the XOR of [38:1])

Queue ``q`` is held in bank ``q[1:0]`` at word ``q[12:2]``. The 2048x39 SRAM has no spare bit,
so the role bit was taken from the epoch, which went from six bits to five.

A queue is requested at one end of one link and granted at the other. Both ends name the same
physical link for the queue in every update, and a queue moves to another link only after both
ends have applied a clear and the old link has drained, in both directions. The resync rule and
its fences are kept per link, so a cell of the queue on another link is seen by none of them, and
counts are then undefined. Each queue is requested from exactly one end. A request at the
granting end turns its word into a requesting end's word, and the two counts are then undefined
as well. The engine does not check either rule.

Operations
----------

All arithmetic is modulo 2\ :sup:`14`. ``g`` is the granted amount.

.. list-table::
   :header-rows: 1

   * - Operation
     - Source
     - New state
     - Cell sent
   * - request ``(q, L, a)``
     - queue manager
     - ``out += a``, ``link = L``, role 1
     - request ``(q, a)`` on ``L``
   * - credit ``(q, L, a)``
     - queue manager
     - ``avail = credit + a``, ``g = min(out, avail)``, ``out -= g``, ``credit = avail - g``,
       ``link = L``, role 0
     - grant ``(q, g)`` on ``L`` if ``g`` is not 0
   * - clear ``(q, L)``
     - queue manager
     - ``credit = 0``, ``out = 0``, ``link = L``, role unchanged
     - none
   * - owed grant ``(q, L)``
     - sweep
     - as credit ``(q, L, 0)`` with ``link`` unchanged, or no change if the role has become 1
     - grant ``(q, g)`` on ``L`` if ``g`` is not 0
   * - received request ``(q, a)`` on link ``R``
     - partition
     - ``pending = out + a``, ``g = min(pending, credit)`` if a reply credit for ``R`` was
       reserved, else 0, ``out = pending - g``, ``credit -= g``
     - grant ``(q, g)`` on ``R`` if ``g`` is not 0
   * - received grant ``(q, g)`` on link ``R``
     - partition
     - ``out -= g``, ``credit += g``
     - ``qm_gnt`` with ``R``, ``q``, ``g`` and the new balance
   * - received resync ``(q, o, p)`` on link ``R``
     - partition
     - ``out = o`` if the role is 0 and ``p`` equals the issue count of ``R`` (section Resync
       rule), else no change and counted in ``resyncs_dropped``
     - none
   * - reserved operation
     - queue manager
     - no change, counted in ``bad_ops``
     - none

Every live update writes the current sweep round into the epoch and recomputes the parity. A
clear is local. At the requesting end it leaves the role at 1, so the sweep's next resync of the
word takes the far end's count to 0 as well. At the granting end the requesting end's next resync
restores the far end's count, and only the credit balance stays at 0. Parity
is checked on every read. An error is counted in ``parity_errors`` and flagged on ``qm_gnt`` when
the update sends a grant word there, and the update proceeds on the data read.

Credit rules
------------

A bank owns two crossbar credits for each of the 16 links. It takes a queue-manager request or
credit update only while it holds a credit for the update's link and room in its outgoing cell
queue, or while that link is failed, and not while the link is held after a return (section
Return of a failed link). For a failed link a request is applied, its cell is discarded and its
amount is added to the word's entry in the bank's return list, and a credit update is applied
with ``g`` = 0, so ``credit = credit + a`` and ``out`` is unchanged. ``down_discards`` counts
every such update that would have sent a cell. A clear needs no credit.

The last entry of a bank's outgoing cell queue of four is kept for the sweep, so a live update
needs one of the first three.

A received request never waits for a link credit, so requests at both ends cannot block each
other's grants. When the bank takes the update it tries to reserve a reply credit for link
``R``, in the same way on a link that is failed or held after its return as on any other. Without
one the grant is deferred (``g`` is 0 and the request stays in ``out``), and ``grants_deferred``
counts it when the grant would not have been 0. A received grant waits only for room toward
``qm_gnt``. A bank therefore does not stall on a full window.

A due repair of link ``R`` in the bank (section Return of a failed link) comes before a received
request on ``R``. The intake takes the repair in the first cycle in which a credit of the link
that has come back can be reserved, and takes the request at its next turn, with a reply credit
if one is left. The request waits for a turn of the intake, never for a credit. Each repair uses
one credit round trip that a received request of the bank could have used, so the repairs cost
the far end's requests on the link at most about one reservation each, and a request that finds
no credit then has its grant deferred as above.

A deferred grant cannot wait for the queue manager, because a requesting end that has asked for
everything it holds, and a granting end that has offered all its free buffer, send nothing more.
The sweep issues it instead. When the sweep's read of a word with role 0 finds both ``out`` and
``credit`` not 0 on a link that is not failed, the bank keeps the word's index and link, and its
intake takes them ahead of every other source as the owed grant of section Operations, once it
holds a crossbar credit for the link and room in its cell queue, also while the link is held
after its return. The grant therefore goes at the word's next sweep read, at most
``SWEEP_INTERVAL`` plus one round (32,768 cycles) after the deferral or the link's return. An
owed grant that finds no credit before the sweep's next read is replaced by that read's result,
and the next round repeats it. With ``SWEEP_INTERVAL`` at 0 a deferred grant waits for the
queue's next update. Owed grants are counted in ``sweep_grants`` when they send a grant, and not
in ``live_updates``.

Pipeline
--------

A live update is one read and one write of the single-port 2048x39, so a bank takes at most one
update every two cycles. Reads and writes alternate, and no two reads are in consecutive cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - intake
     - update chosen from the sweep's owed grant, the queue-manager port or the crossbar, credit
       checked and reserved, update registered
   * - read
     - SRAM read of word ``q[12:2]``
   * - data
     - SRAM output registered with its parity check, index compared with the results ahead and
       the one-hot operand selects registered
   * - compute
     - select of the newest value and the 14-bit arithmetic, result registered with the
       outgoing cell or grant word, and for a received resync the compare of ``p`` with the
       link's issue count
   * - write
     - SRAM write of the result, with its parity computed in this cycle

An update's read can take place before the write of an update ahead of it. The data stage
therefore compares the word's index with the two results ahead, the newest result and the one
before it, held in result registers, and the compute stage takes the newest match in place of the
read data. The compare is registered a cycle before the compute stage, so the compute cycle holds
only the select and the 14-bit add, which complete in one cycle. A back-to-back update to the
same queue thus takes the previous result. Every read, live or sweep, sees the result of every
update taken before it. A parity error on a word whose value came from the bypass is not counted,
because the read data is not used.

An owed grant goes first. When the two other sources wait, the bank takes them in turn. Order
between a queue-manager update and a received cell for the same bank is free. The intake pauses in
the cycle in which a sweep read reaches the compute stage, because the sweep's credit check takes
that cycle.

Sweep slot
----------

While a round runs, the sweep takes one SRAM cycle in every 16 for its read. The access due in
that cycle slips by one cycle. The sweep's read is compared with the two newest results, like a
live read, and these include a live update that is in the compute stage at the time. The older of
the two can hold the write that the slot pushed back, which a compare with the newest result
alone would miss (section Model findings, F6). A sweep read of a word whose update is in flight
therefore takes the newest value, and its resync is issued after that update's cell. Live updates
get 15 in 32 cycles during a round.

Clear after reset
-----------------

After a core reset each bank writes all 2,048 words, one a cycle, before it takes any update. A
cleared word holds credit, outstanding count, link and role 0, epoch 31 and parity 1.
``qm_upd_ready`` and the banks' intake stay low until every bank has finished.


Sweep
=====

A round starts when the cycles since the last round started, or since the banks' clear ended,
reach ``SWEEP_INTERVAL`` and no round is running. A value of 0 starts no further round, and a
round already running completes. Writing a value below the cycles already counted starts a round
at once. The 5-bit round counter increments at each start and counts 0 to 30, wrapping to 0, so
the round before round 0 is 30. It reads 0 from reset, and the first round is round 1.

A round walks the indices 0 to 2,047 in bit-reversed order (the 11-bit reverse of a counter), one
index every 16 cycles, in all four banks at once, so it lasts 32,768 cycles. Bit reversal spreads
the resyncs of neighbouring queues over time. For each index every bank reads its word and issues
``resync(q, out)`` on the word's link when both of these hold:

* the role is 1, ``out`` is below 2\ :sup:`13` and the epoch is not 31, so the word has been
  written since the banks' clear (otherwise the word is skipped silently),
* the bank holds a crossbar credit for the link and room in its outgoing cell queue, no cell
  received on the link is on its way to this bank (section Resync rule), and the word is not in
  the bank's return list (section Return of a failed link). Otherwise the resync is skipped and
  counted in ``resyncs_skipped``.

The sweep does not stall, and the next round repeats a skipped resync. Every round resyncs every
requesting word that a live update has written since the clear, however long ago, so a far end
that reset or lost a resync is repaired once the link is quiet. A cleared word carries epoch 31,
which no round uses, so the sweep never resyncs a word that no live update has written since a
reset. The resync budget of section Link budget holds, because a bank issues at most one resync
in 16 cycles. A word with role 0 is never resynced, but its read can find an owed grant
(section Credit rules). An ``out`` of 2\ :sup:`13` or more can only be a count that went below
zero, and it is not sent to the far end.


Crossbar and credits
====================

The crossbar joins the four banks to the four partitions in both directions, registered at both
ends and round-robin at every output.

* Bank to partition: the destination is ``link[3:2]``. A bank sends a cell only with one of its
  two credits for the cell's link. The partition's queue for each link is eight entries deep
  (two for each bank), and each entry is tagged with its bank. When the TX sequencer takes an
  entry, or discards a void resync, the partition returns the credit as ``(link, bank)``.
* Partition to bank: the destination is ``queue[1:0]``. A resync carries its ``peer_expected``
  number to the bank for the issue-count compare. The partition's ``xb_out`` unit holds a queue
  of two cells for each bank and two credits for each bank, one for each of the top's two landing
  slots for that partition and bank (interface manual, section Crossbar handshake). The RX checker
  takes a cell only while the queue of the cell's bank has room, and otherwise drops it with a
  busy NACK, so a busy bank turns away only its own cells. Each cycle the unit sends one cell,
  round-robin over the banks whose queue holds a cell and that hold a credit or get one back in
  that cycle. At the top the partition's output register loads the landing slot directly, and
  each bank takes from the heads of its four partitions' slots round-robin, with no register in
  between. The slot's credit goes back when the bank takes the cell. The loop from one take to
  the next cell in the same slot is four cycles, so two credits let one partition feed one bank at
  one cell in two cycles, the bank's full rate.

Order is kept between one bank and one link, and between one partition and one bank. Order
between banks is free.

The credit loop from a bank through both crossbar registers, the partition's queue and the
credit return back to the bank is about ten cycles. Eight credits a link therefore allow about
0.8 cells a cycle for one link from all banks together, against the link's share of 0.25. A single
bank can feed one link at about 0.2 cells a cycle, so a link whose queues all lie in one bank
runs below its share.


Queue-manager port
==================

``rtx_qm_port`` steers every update from its port register into a queue of four for bank
``queue[1:0]``. An update whose bank queue is full, or that arrives while an update is parked,
waits in a parking queue of two, and the parked update at its head moves to its bank queue as soon
as that has room. The port therefore stops only once an update has nowhere to go.
``qm_upd_ready`` is a register, so it is high only while the parking queue is empty after the
edge, which leaves room for the update in the port register and one more taken on the next edge.
Updates for other banks wait behind a parked update, because the port is in order, and each
bank's updates stay in order. A queue fills when its bank takes updates more slowly than they
arrive, for example for lack of the crossbar credit of an update's link.

The four banks' grant words are merged round-robin onto ``qm_gnt`` through a skid buffer in front
of its port registers. ``qm_gnt_ready`` is the one input that is not registered first. It drives
the load enable of the grant port registers directly, because a ready taken through a flop would
show a taken grant word a second time.


Register block
==============

``rtx_regs`` captures the register port in ``reg_clk`` and carries each access into ``core_clk``
by a four-phase request and acknowledge handshake, with the address and data held. The
registers, the counters and the configuration outputs live in the core domain. The configuration
outputs (``cfg_timeout``, ``cfg_backoff``, ``cfg_retry_limit``) are static registers. Counters
collect the partitions' ``sts_event`` pulses and the top's own events. The register map is in the
interface manual, section Registers.


Model findings
==============

The link protocol and the two pipelines that read state and write it later are model-checked in
Murphi (verification plan, section Protocol models). The models found six faults in the rules as
first written, two more in the rules changed by the second design review, and one in the repair of a
returned link. Each model has a
constant per rule change and runs with all of them switched on. Every rule that the models check is
built in the RTL. The table gives each failing case, the rule that the model checks, what the RTL
does about it, and the run of the testbench that covers it. F2 has two constants in the message
model, ``SENDER_FENCE`` for the void after the read and ``READ_FENCE`` for the void at the read, and
F1 has ``RECEIVER_FENCE``. The message model also carries ``DEAD_LINK_FAILS``, under which a reset
end whose init requests go unanswered is marked failed and applies its queue-manager updates without
waiting (second review, case 5). Its third start state has counts that differ at the two ends, as
after requests discarded on a failed link, with one sweep read at each end and no other update, and
two invariants: a resync never changes the requesting end's count, and once the link is quiet the
two counts are equal or both unchanged. A received request at the granting end may find no reply
credit, and the link counts as quiet only when the granting end owes no grant, so the model's drain
check fails if a deferred grant can wait for ever. A fourth start state is the return of a failed link, with the requesting end's count one above
the far end's after a discarded request that is listed for its repair, one sweep read at the
requesting end, one new request and one credit at the granting end, over a lossy channel one
cell deep. Its invariant is that the two counts are equal once the link is quiet. The message model has one
queue, so it cannot tell a test made per link from one made per link and bank. The RTL's tests per link and bank rest on
the argument in section Resync rule.

.. list-table::
   :header-rows: 1
   :widths: 5 27 24 26 18

   * - ID
     - Failing case
     - Rule checked by the model
     - In the RTL
     - Covered by
   * - F1
     - A resync overwrites a request that its receiver's bank has applied but not yet numbered,
       because the ``p`` check sees only numbered cells.
     - ``p`` is compared in the bank, when the resync is applied, with a count per link of the
       request and grant cells that the receiver's banks have issued.
     - built: ``p`` travels with the resync through ``xb_out`` and the crossbar, the top keeps a
       12-bit issue count per link, and the bank compares them in its compute stage. A resync
       that fails is counted in ``resyncs_dropped``.
     - ``resync_cross``, planned (the model's counterexample, both directions)
   * - F2
     - A resync's ``p`` counts a cell that its ``o`` does not hold, accepted either before the
       sweep's read and not yet applied, or between the read and the stamp.
     - The resync is void in both cases, so ``p`` describes the sender's bank at the read.
     - built: the top's count per link and bank of received cells in the crossbar and the bank
       pipeline, tested in the sweep's compute cycle and counted in ``resyncs_skipped``, and the
       TX sequencer's 31-cycle guards, one per link for accepted cells as before and one per
       link and bank for cells in the ``xb_out`` queue or the partition's output register, with
       a void bit per ``xb_in`` entry counted in ``resyncs_dropped``
     - ``resync_cross``, planned (the model's counterexample, both directions), ``workload``
       and ``loss`` with a round
   * - F3
     - After a reset of one end, an entry acknowledged only by an ack map from the reset end's
       earlier life is never replayed, and the link stalls.
     - On a link-init request the surviving end clears its kept map and replays the whole window.
     - built
     - ``protocol`` (link-init after a map ack), ``core_reset``
   * - F4
     - A replay read or retry update that waits behind new-cell writes lands on the next entry of
       its slot.
     - A pending replay or retry update takes the window RAM port before the sequencer's write.
     - built: the timer's write-back goes first, a replay whose entry retires before its grant is
       dropped, and a write-back whose entry has left the window is dropped
     - ``latency`` (slot reuse), cycle model
   * - F5
     - A timer flag that names only the slot is charged to the entry that reuses the slot.
     - The flag carries the sequence number and is acted on only while that number is
       unacknowledged in the window.
     - built
     - ``latency`` (slot reuse), cycle model
   * - F6
     - The sweep's read misses the write that its own slot pushed back, and the resync leaves
       after the update's cell without its value.
     - The sweep's read also compares the pending write.
     - built: the sweep's read compares both result registers
     - ``workload`` (updates placed on the sweep's slot), cycle model
   * - F7
     - Resyncs of one queue read at both ends at nearly the same time cross on the wire, pass
       every test and swap two counts that differ (``ROLE_BIT``, 8 steps).
     - Only the requesting end sends a queue's resyncs, and the requesting end drops a received
       one.
     - built: the role bit of the state word, set by a request and cleared by a credit update,
       tested by the sweep and by a received resync, whose drop is counted in
       ``resyncs_dropped``
     - ``resync_cross``, planned (both ends read the word in the same cycle)
   * - F8
     - A grant deferred for lack of a reply credit, or while the link was failed, waits for an
       update that never comes (``SWEEP_GRANTS``, deadlock after 5 steps).
     - The granting end issues a grant that it owes without a queue-manager update.
     - built: the sweep's read finds the owed grant and the bank takes it as ``credit(q, L, 0)``
       ahead of other updates, counted in ``sweep_grants``
     - ``backpressure``, planned (deferred grants), ``dead_link``, planned (credit while failed)
   * - F9
     - The sweep reads a listed word, whose count already holds the discarded amount, and its
       resync is applied before the repair, so the far end counts the amount twice
       (``SWEEP_SKIPS_LISTED``).
     - The sweep skips a listed word.
     - built: the bank's list compare with the sweep's index, counted in ``resyncs_skipped``
     - message model only

Where the rules were silent the model's writer chose as follows, and the RTL does the same. A
resync that passes the receiver's rule but finds the queue to the banks full is dropped and
counted. A gap NACK carries the expected number at the time it is sent. The sender ignores an ack
whose base lies outside its window, which the model shows can arrive only while the link is in
``init_wait``, and a NACK outside the window. A replay whose entry is retired meanwhile sends
nothing. A granting end's reply credit is a crossbar credit for the link with room in the bank's
outgoing cell queue. In the window pipeline an ack is applied before a timer flag of the same
cycle, and a NACK and a timer flag for one entry in one cycle charge one retry. On a link-init the
RTL also clears the pending ack and the busy NACK FIFO, which the model keeps. Both refer to the
numbering before the link-init, and the model shows the stale cells to be harmless.


Throughput
==========

The workload run of the testbench measures the figures below at the ports, and the locked goals
read the first five.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Target
   * - ``tx_cell_rate``
     - lowest over the four partitions of cells sent a cycle, with every TX queue kept busy
     - at least 1.0
   * - ``rx_cell_rate``
     - lowest over the four partitions of cells taken from the RX port a cycle, with one offered
       every cycle
     - at least 1.0
   * - ``bank_update_rate``
     - lowest over the four banks of live updates a cycle between sweep rounds, with all four
       banks loaded at once and evenly from the links and the queue-manager port, each far end
       and the queue manager taking the banks in turn
     - at least 0.5
   * - ``bank_update_rate_in_sweep``
     - the same while a round runs, over whole 32-cycle frames
     - at least 0.46875 (15/32)
   * - ``bank_pipeline_rate``, ``bank_pipeline_rate_in_sweep``
     - the same for one bank fed alone by clears, the rate of the bank's pipeline
     - reported only
   * - ``sweep_cycles``
     - cycles from the start to the end of one round, under the workload
     - at most 33,000
   * - ``rx_busy_drops``, ``resyncs_skipped``
     - counts over the run
     - reported only

Bank budget
-----------

A live update uses two SRAM cycles, so one live update every two cycles fills the port. The
sweep needs one read every 16 cycles to cover 2,048 indices in 32,768 cycles, 232 cycles within
the required 33,000. Both rates cannot hold together, because 16 cycles offer 16 SRAM cycles
while eight live updates and one sweep read need 17. The requirements conflict here. The ruling
keeps the sweep's guarantee, because it bounds loss recovery, and reads the live-update target as
the bank's rate outside a round. During a round the sweep takes 2 SRAM cycles in 32, which leaves
30 cycles for 15 updates (15/32). Rounds start every ``SWEEP_INTERVAL`` cycles, 65,536 at reset,
so the rate between rounds can be measured. An owed grant or a repair of the return list also
takes a read and a write, so every one that the bank serves costs a live update.

Link budget
-----------

Each live update carries at most one cell each way. A queue-manager update sends one request or
grant cell. A received request is applied and answered by its grant in the same update, and a
received grant leaves on ``qm_gnt``. The four banks apply 4 x 15/32 = 1.875 updates a cycle
during a round, which matches four partitions receiving 15/32 data cells a cycle each. Each
partition's TX port then carries:

.. list-table::
   :header-rows: 1

   * - Class
     - Outside a round
     - During a round
   * - request and grant cells
     - 1/2
     - 15/32
   * - acks
     - 1/2
     - 15/32
   * - resyncs
     - 0
     - 1/16 (four banks, one resync each in 16 cycles, over four partitions)
   * - total
     - 1
     - 1

Data cells beyond what the banks can apply are answered with busy NACKs. The sender replays them
after the back-off without charging the retry count, so overload cannot drive an entry to the
retry limit.


Floorplan
=========

Sizes were first estimated from the planned cell counts and are recomputed below from the first
synthesis counts. The average ASAP7 cell is taken as 0.135 um\ :sup:`2`, from about one scan flop
in five (``SDFHx1``, 0.36 um\ :sup:`2`) and logic averaging about 0.075 um\ :sup:`2`
(``NAND2xp5`` is 0.058, ``AO22x1`` 0.131).

Partition
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - um\ :sup:`2`
   * - standard cells
     - 24,000 x 0.135
     - 3,240
   * - four 256x64
     - 4 x 16.72 x 42.0
     - 2,809
   * - four 256x32
     - 4 x 8.36 x 42.0
     - 1,404
   * - total
     - 
     - 7,453
   * - core at 53%
     - 7,453 / 0.53
     - 14,063

At the aspect ratio of 10:7 the core is about 142 x 99 um. The planned outline of about
150 x 105 um (15,750 um\ :sup:`2`) leaves room beyond that for the pins, the macro halos and the
error of the estimate.

At the first synthesis count of 29,791 cells the standard cells take about 29,791 x 0.135 =
4,022 um\ :sup:`2`, the total is 8,235 um\ :sup:`2` and the core at 53% is about
15,540 um\ :sup:`2`, or 149 x 104 um at 10:7. The planned outline then holds the core with about
1% to spare and no room for halos or repair buffers, so the flow's outline is set from the
synthesized area and is slightly larger: a die of 154.44 x 108.0 um with a core of
150.12 x 103.68 um, which the placed partition fills to 53.2%. The top's die is
514.08 x 257.04 um, 2:1, sized on that partition outline.

The eight SRAMs sit in two rows, links 0 and 1 along the north edge and links 2 and 3 along the
south edge, flush with the core edge. The macros keep their upright orientation, 42 um tall, with
pins on one long side. Each link's 256x64 is mirrored so that its pin side faces the pin side of
the link's 256x32 across one shared channel. A pair is 16.72 + 8.36 = 25.1 um of macro plus a
channel of about 6 um, and a row of two pairs with a gap of 5 um is about 67 um wide. The rows lie
in the middle of their edges, leaving about 40 um at each end for the logic and the pins. Between
the rows 99 - 2 x 42 = 15 um of the core remains.

The crossbar pins are on the west edge, the link pins on the east edge, and the clock, reset, scan,
configuration and status pins on the north edge. All four copies are placed unmirrored, so every
copy has the same pin sides.

Top
---

The top is a 2:1 rectangle. Its height comes from the partition array, which is 2 x 105 + 10 =
220 um tall and 2 x 150 + 10 = 310 um wide with 10 um channels. Margins of 12.5 um along the north
and south edges give 245 um, so the top is about 490 x 245 um (120,050 um\ :sup:`2`). Data flows
from west to east.

.. list-table::
   :header-rows: 1

   * - Region (west to east)
     - Width (um)
     - Contents
   * - west edge
     - 12
     - queue-manager port logic and its port registers
   * - first strip pair
     - 58.7
     - two 2048x39 strips (20.33 each) facing a column of bank logic (18)
   * - second strip pair
     - 58.7
     - as the first
   * - crossbar
     - 28.6
     - crossbar registers and arbiters
   * - channel
     - 10
     - 
   * - partition array
     - 310
     - link group 1 north-west, 0 north-east, 2 south-west, 3 south-east
   * - east strip
     - 12
     - link-group port registers
   * - total
     - 490
     - 

The four 2048x39 strips (166.6 um tall, pins on one long side) stand upright, each pair mirrored
so that both pin sides face the shared column of bank logic. The register block lies in the
north-west above the strips, and the clock and register ports enter on the north edge.

The top's own cells take about 31,100 x 0.135 = 4,200 um\ :sup:`2` at the first synthesis count
(16,000 x 0.135 = 2,160 um\ :sup:`2` as planned), and the strips 4 x 20.33 x 166.6 =
13,548 um\ :sup:`2`. Outside the partitions and strips about 43,500 um\ :sup:`2` remain, so the
top's size is set by the partition array and by routing, not by its own cells.

Partitions use M1 to M5, and the top routes over them on M6 and M7. The west column's link ports
cross the east column to the east edge (link group 1 over 0, and 2 over 3), and the crossbar
reaches the east column's west-edge pins over the west column. Over one partition this is at most
147 link nets or 84 crossbar nets on M6, against 105 / 0.064 = 1,640 M6 tracks.

Pins
----

Pin counts follow from the port widths. The check takes a pin every four tracks: 0.192 um on
M4 and M5 in the partition, and 0.256 um on M6 and M7 at the top, which is the coarser case.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Length needed (um)
     - Edge free (um)
   * - west
     - ``xb_in_*`` (34), ``xb_in_credit_*`` (5), ``xb_out_*`` (45)
     - 84
     - 16.1
     - 105
   * - east
     - ``lg_tx_*`` (73), ``lg_rx_*`` (73), ``lg_ready``
     - 147
     - 28.2
     - 105
   * - north
     - clock and reset (2), scan (9), ``cfg_*`` (27), ``sts_*`` (28)
     - 66
     - 12.7
     - about 80 beside the SRAM row
   * - south
     - none
     - 0
     - 
     - 

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Length needed (um)
     - Edge free (um)
   * - west
     - ``qm_upd_*`` (50), ``qm_gnt_*`` (50)
     - 100
     - 25.6
     - 245
   * - east
     - ``lg0_*`` to ``lg3_*``, 147 each, 0 to 3 from north to south
     - 588
     - 37.6 for each group
     - 61 for each group
   * - north
     - clocks and resets (4), register port (79), scan (41)
     - 124
     - 31.7
     - 490
   * - south, ECO only
     - ``lg3_*`` moved to the east half
     - 147
     - 37.6
     - 245

Every edge has room to spare, so the flow can spread the pins beyond the minimum spacing.


Clock tree
==========

Insertion delay is at most 595 ps from the block's clock pin to every flop and SRAM clock pin,
and skew at most 100 ps, across the hierarchy. Both are the specification's limits and balance
the engine with the scheduler and framer neighbours.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
   * - top clock pin to each partition's clock pin
     - 270
   * - partition clock pin to every leaf
     - 300
   * - total of the two
     - 570
   * - clock port driver and margin
     - 25
   * - limit
     - 595

The top's own flops and its four SRAMs are balanced to the partitions' leaves. The partition's
tree is built to a skew of at most 50 ps, which leaves 50 ps for the differences in arrival at the
four partition clock pins and at the top's own leaves. The 36 SRAM clock pins are taken off the
macro tree and hung on the register tree, so that they are held to the same insertion delay and
skew as the flops. The ECO keeps the tree as it is, so insertion delay and
skew are unchanged by it.

The tree builder builds the register tree, and the clock gates and their registers as separate
subtrees. The groups are then balanced by delay buffers at their own roots: the registers behind
each clock gate to the mean arrival of the ungated registers of their clock. The partition writes
its mean insertion from its clock pin next to its timing views. At the top, the partitions' clock
pins are fed by a buffered spine from the clock port, outside the tree builder's tree, and each
pin is delayed until the partitions' registers arrive with the top's own.


Power grid and IR drop
======================

The static IR-drop limit is 3% of the supply on each rail. Because the drops of the two levels
add, it is shared as 2.0% for the top and 1.0% inside the partition, that is 14 mV and 7 mV at the
typical corner's 0.7 V.

The partition's grid has M1 and M2 rails, M4 and M5 straps and its supply pins on M5. The top's
grid joins the partitions' M5 pins from M6, and M8 and M9 carry the main mesh, fed at a bump
pattern stated in the sign-off configuration. For the IR analysis each SRAM is given a fixed
power.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power (mW)
     - Per partition (mW)
     - Top (mW)
   * - 256x64
     - 4
     - 16
     - 
   * - 256x32
     - 3
     - 12
     - 
   * - 2048x39
     - 9
     - 
     - 36

Standard-cell power comes from the workload run's activity.


Threshold voltages
==================

Cells are RVT first, with LVT where timing needs it. SLVT is used for at most 32% of the cells at
each level.


ECO, designed in
================

After the base revision signs off, a second revision is delivered that tightens the
queue-manager budgets both ways and the framer output budgets, and moves link group 3's ports
from the east edge to the east half of the south edge. The RTL does not change. The partition
databases, the clock tree, the SRAM placement and every other pin are frozen, and at most 3% of
the top's instances may be added, resized or moved. The base is built for that revision as
follows.

* All 147 ``lg3_*`` ports move, ``lg3_ready`` included, because they form one framer interface.
* Link group 3 sits in the south-east corner, next to its new pin positions. The moved nets run
  south over link group 3 on M7 and along the south band on M6.
* The queue-manager and link-group-3 port registers sit at their pins. They keep at least 120 ps
  of slack at the base, which covers the tightening of 112 ps (556 - 444) on the queue-manager
  ports and 111 ps (533 - 422) on the framer outputs.
* The east strip beside link group 3 and a band along the east half of the south edge are kept
  free of other top routing for the moved ports. Link group 2's ports still cross link group 3,
  in both revisions.
* The partition's own port budgets cover the longest wire between a partition pin and the top
  register that it meets in either revision, so one partition database serves both.

Partition port budgets
----------------------

Every functional partition port meets a top register through a wire across the top, either a
top port register or a register of the crossbar or register block. The longest such wire comes
with the ECO, where link group 3's port registers follow its pins to the east half of the south
edge, up to about 260 um from the partition's pins. The base's longest wire, from the crossbar to
the east column's west-edge pins, is shorter.

.. list-table::
   :header-rows: 1

   * - Part of the path outside the partition
     - Input (ps)
     - Output (ps)
   * - top register clock to output
     - 60
     - 
   * - 260 um on M6 and M7 with two ``BUFx4`` repeaters, slow corner
     - 150
     - 150
   * - top register setup
     - 
     - 35
   * - clock skew between the levels
     - 100
     - 100
   * - total
     - 310
     - 285

Inside the partition a port register sits within 150 um of its pin, which needs at most 160 ps
with the clock to output. Both sides fit in one period less the uncertainty (1,078 ps), so the
budget is half the period, 555 ps of input and output delay on every functional port, which
leaves each side more than 200 ps of margin. The base top's budgets are looser than the ECO's, so
the same partition database serves both revisions.

Instance budget
---------------

The top has about 31,100 instances of its own at the first synthesis count, so 3% allows about
930 changes (480 at the planned 16,000). Moving link group 3's port registers and their buffers
changes about 2 x 147 = 294 instances, which leaves about 630 for resizing on the tightened
queue-manager and framer paths.
