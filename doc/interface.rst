====================
rtx engine interface
====================

``rtx_top`` meets the queue manager on its west edge, four link framers on its east edge and a
register master on its north edge. In the ECO revision link group 3's framer meets the south edge
instead. Both revisions have the same ports and the same behaviour at them, which this manual
describes, and differ only in pin sides and timing budgets. Every port except the register port
and the scan pins is
synchronous to ``core_clk``, and every port meets a register with no logic between, except that
``qm_gnt_ready`` drives the load enable of the grant port registers. The behaviour
behind the ports is described in the specification, and the timing budgets in the integration
notes.


Top ports
=========

.. list-table:: Queue manager
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``qm_upd_valid``
     - in
     - 1
     - ``core_clk``
     - an update is offered
   * - ``qm_upd_ready``
     - out
     - 1
     - ``core_clk``
     - the engine takes the update on an edge where valid and ready are high
   * - ``qm_upd_data``
     - in
     - 48
     - ``core_clk``
     - the update (section Queue-manager update)
   * - ``qm_gnt_valid``
     - out
     - 1
     - ``core_clk``
     - a grant word is offered
   * - ``qm_gnt_ready``
     - in
     - 1
     - ``core_clk``
     - the queue manager takes the word on an edge where valid and ready are high
   * - ``qm_gnt_data``
     - out
     - 48
     - ``core_clk``
     - the grant word (section Grant word)

.. list-table:: Link group ``g`` (0 to 3)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lg<g>_tx_valid``
     - out
     - 1
     - ``core_clk``
     - a cell is on ``lg<g>_tx_data`` in this cycle
   * - ``lg<g>_tx_data``
     - out
     - 68
     - ``core_clk``
     - the cell (section Cell format)
   * - ``lg<g>_tx_credit``
     - in
     - 4
     - ``core_clk``
     - bit ``l`` high for one cycle returns one TX credit for link ``l``
   * - ``lg<g>_rx_valid``
     - in
     - 1
     - ``core_clk``
     - a cell is on ``lg<g>_rx_data`` in this cycle
   * - ``lg<g>_rx_data``
     - in
     - 68
     - ``core_clk``
     - the cell (section Cell format)
   * - ``lg<g>_rx_credit``
     - out
     - 4
     - ``core_clk``
     - bit ``l`` high for one cycle returns one RX credit for link ``l``
   * - ``lg<g>_ready``
     - out
     - 1
     - ``core_clk``
     - the link group is out of reset and takes cells and credits

.. list-table:: Register port, clocks, resets and scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - an access is requested, held with its address and data until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - one-cycle pulse that ends an access
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid with ``reg_ack`` and held until the next ``reg_ack``
   * - ``core_clk``, ``reg_clk``
     - in
     - 1 each
     - 
     - clocks
   * - ``core_rst_n``, ``reg_rst_n``
     - in
     - 1 each
     - asynchronous
     - resets, active low
   * - ``scan_en``
     - in
     - 1
     - 
     - scan enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 26 each
     - shift
     - scan chains 0 to 25: 0 to 15 in the partitions, 16 to 24 the top's core_clk flops, 25 its
       reg_clk flops

Partition ports
===============

``rtx_link_group`` has the link-group ports of the top without the group number. Its other ports
face the top's crossbar and register block. Every partition port is registered inside the
partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - reset from the top's delay line, active low, synchronous to ``core_clk``
   * - ``lg_tx_valid``, ``lg_tx_data``, ``lg_tx_credit``
     - out, out, in
     - 1, 68, 4
     - as ``lg<g>_tx_*`` at the top
   * - ``lg_rx_valid``, ``lg_rx_data``, ``lg_rx_credit``
     - in, in, out
     - 1, 68, 4
     - as ``lg<g>_rx_*`` at the top
   * - ``lg_ready``
     - out
     - 1
     - as ``lg<g>_ready`` at the top
   * - ``xb_in_valid``
     - in
     - 1
     - a cell from a bank to send
   * - ``xb_in_data``
     - in
     - 33
     - the cell (section Crossbar words)
   * - ``xb_in_credit_valid``
     - out
     - 1
     - one ``xb_in`` queue entry has been freed
   * - ``xb_in_credit_link``
     - out
     - 2
     - the link of the freed entry
   * - ``xb_in_credit_bank``
     - out
     - 2
     - the bank whose credit returns
   * - ``xb_out_valid``
     - out
     - 1
     - an accepted cell for the banks is transferred in this cycle
   * - ``xb_out_data``
     - out
     - 43
     - the cell (section Crossbar words)
   * - ``xb_out_credit``
     - in
     - 4
     - bit ``b`` returns one credit for a landing slot of bank ``b`` (section Crossbar handshake)
   * - ``cfg_timeout``
     - in
     - 16
     - the ``TIMEOUT`` register
   * - ``cfg_backoff``
     - in
     - 8
     - the ``BACKOFF`` register
   * - ``cfg_retry_limit``
     - in
     - 3
     - the ``RETRY_LIMIT`` register
   * - ``sts_link_failed``
     - out
     - 4
     - level, bit ``l`` set while link ``l`` is failed
   * - ``sts_event``
     - out
     - 24
     - one-cycle event pulses, one bit per link for each of six kinds (table below)
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains 0 to 3

.. list-table:: ``sts_event`` bits
   :header-rows: 1

   * - Bits
     - Event for links 3 to 0
   * - [3:0]
     - data cell dropped because the queue to the banks was full
   * - [7:4]
     - duplicate dropped
   * - [11:8]
     - cell beyond the window, or of an invalid kind, dropped
   * - [15:12]
     - replayed cell sent
   * - [19:16]
     - entry timed out
   * - [23:20]
     - received resync dropped, or queued resync voided before it was sent


Formats
=======

Cell format
-----------

Cells on ``lg<g>_tx_data`` and ``lg<g>_rx_data`` have a common header. Bits that a kind does not
use are sent as 0 and ignored on receipt.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - [67:66]
     - link within the group
   * - [65:63]
     - kind: 1 request, 2 grant, 3 resync, 4 ack, 5 NACK, 6 link-init (0 and 7 are invalid,
       dropped and counted)
   * - [62:51]
     - sequence field, by kind (below)

.. list-table:: Fields by kind
   :header-rows: 1

   * - Kind
     - [62:51]
     - Low bits
   * - request, grant
     - sequence number
     - [50:38] queue, [37:24] amount
   * - resync
     - stamp (the sender's ``next_seq``)
     - [50:38] queue, [37:24] the sender's outstanding count, [23:12] ``peer_expected`` (the
       sender's expected number on this link when it stamped the resync)
   * - ack
     - base, the receiver's expected number
     - [50:35] map, ``map[i]`` set when cell ``base + 1 + i`` has been received
   * - NACK
     - the NACKed sequence number
     - [50] busy, 1 when the cell was dropped because the receiver's queue to the banks was full
   * - link-init
     - request: the sender's ``next_seq``, reply: the sender's oldest unacknowledged number
     - [50] 0 for a request, 1 for a reply

Queue-manager update
--------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [47:46]
     - operation: 0 request, 1 credit, 2 clear, 3 reserved (taken, no effect, counted in
       ``bad_ops``)
   * - [45:42]
     - link (0 to 15) on which the queue's cells go
   * - [41:29]
     - queue
   * - [28:15]
     - amount
   * - [14:0]
     - reserved, ignored

Each queue is requested from exactly one end of a link and granted at the other, so the queue
manager sends only requests for a queue at one end and only credit updates at the other. Both
ends name the same link for a queue. A queue moves to another link only after a clear at both
ends and after the old link has drained in both directions. Counts of a queue used otherwise are
undefined. A clear acts on the local word only. At the requesting end the sweep then resyncs the
cleared count to the far end once the link is quiet.

Grant word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [47:46]
     - 1 (grant)
   * - [45:42]
     - link on which the grant arrived
   * - [41:29]
     - queue
   * - [28:15]
     - granted amount
   * - [14:1]
     - credit balance after the update
   * - [0]
     - 1 when a parity error was seen on the word read

Crossbar words
--------------

.. list-table:: ``xb_in_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [32:31]
     - link within the group
   * - [30:29]
     - bank that sent the cell
   * - [28:27]
     - kind: 0 request, 1 grant, 2 resync
   * - [26:14]
     - queue
   * - [13:0]
     - amount, or the outstanding count for a resync

.. list-table:: ``xb_out_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [42:31]
     - for a resync its ``peer_expected`` number, for the bank's issue-count compare, else 0
   * - [30:29]
     - link within the group on which the cell arrived
   * - [28:27]
     - kind: 0 request, 1 grant, 2 resync
   * - [26:14]
     - queue
   * - [13:0]
     - amount, or the outstanding count for a resync


Transfers
=========

Valid and ready
---------------

``qm_upd`` and ``qm_gnt`` are valid/ready transfers. A word is transferred on each rising edge
at which valid and ready are both high. The source holds valid and the data until the word is
taken, and ready may change at any time. The queue-manager port holds a queue of four updates for
each bank and a parking queue of two for updates whose bank queue is full. ``qm_upd_ready`` falls
once an update is parked and rises again when the parking queue is empty. The port is in order, so
updates for other banks wait behind a parked update. A bank takes a request or credit update only
with a crossbar credit for the update's link and a free slot, so one link without credits stops
the whole port once its bank's queue is full and an update for that bank arrives. The port then
waits until a credit returns or the link is marked failed.

Framer credits
--------------

The framer interface carries no ready. Each direction runs on credits per link.

* TX. The engine sends a cell for link ``l`` only while its TX credit count for ``l`` is above 0,
  and each cell sent uses one. The framer returns a credit by raising ``lg<g>_tx_credit[l]`` for
  one cycle. The count is 8 bits, saturating, and starts at 0 when ``lg<g>_ready`` rises, so the
  framer returns its own buffer depth first. That depth must be at most 255.
* RX. The framer sends a cell for link ``l`` only with an RX credit for ``l``. When
  ``lg<g>_ready`` rises, the engine returns eight credits for each link, one pulse per link per
  cycle on all four links in parallel, in the eight cycles that follow the first cycle in which
  ``lg<g>_ready`` is high. It then returns one credit for every cell that it takes from the port,
  dropped or not, no later than eight cycles after the cell was at the pin.
* While ``lg<g>_ready`` is low the framer holds no credits and sends nothing, and the engine
  sends nothing and ignores ``lg<g>_rx_valid`` and ``lg<g>_tx_credit``. A cell or credit pulse
  at the pin in a cycle in which ``lg<g>_ready`` is high is taken, including the first such
  cycle.

Crossbar credits
----------------

``xb_in`` carries no ready. The top sends a cell to a partition only with one of the sending
bank's credits for the cell's link, and the partition returns the credit on ``xb_in_credit_*``
when its TX sequencer takes the entry or discards it as a void resync, at most one credit a
cycle. The number of credits is given in the specification, section Crossbar and credits.

Crossbar handshake
------------------

``xb_out`` runs on credits per bank. The top holds two landing slots for each partition and bank,
and the partition starts with two credits for each bank. It sends a cell for bank ``b`` only with
a credit for ``b``, and each cell sent uses one. Every cycle with ``xb_out_valid`` high is a
transfer. The top returns a credit by raising ``xb_out_credit[b]`` for one cycle when bank ``b``
takes the cell from its slot, at most one credit a bank and cycle. Both ends clear their slots and
credits on the same edge of a core reset.

Register handshake
------------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four
until ``reg_ack``. The engine answers with a one-cycle ``reg_ack`` and, for a read, the data on
``reg_rdata``, which holds until the next ``reg_ack``. In the cycle after ``reg_ack`` the master
either lowers ``reg_req`` or presents its next access, and the engine takes no access twice.
While neither domain is in reset, an access is acknowledged within 16 ``reg_clk`` cycles.
``reg_rdata`` after a write is not specified.

Ready after reset
-----------------

``qm_upd_ready``, ``lg<g>_rx_credit``, ``lg<g>_ready`` and ``reg_ack`` are low after the third
rising edge of their clock at which the reset pin is low, and stay low until the logic behind
them has left reset. ``lg<g>_tx_valid`` is low from the same edge until ``lg<g>_ready`` is high
again. The edges are listed in the specification, section Reset sequence. After
``core_rst_n`` is seen high, ``lg<g>_ready`` rises within 16 ``core_clk`` cycles and
``qm_upd_ready`` within 2,048 + 32 cycles, the second after the banks' clear. ``qm_gnt`` keeps
its valid and ready rule up to and including edge 7 of the reset sequence, ``qm_gnt_valid`` is
low after edge 7, and a word untaken by then is lost. Cells in the link groups are lost at a core
reset and recovered by the link protocol.


Registers
=========

The register map uses word addresses. Every register lives in the core domain and takes its
reset value at a core reset. A register reset alone changes no register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x52545801
     - [31:0] constant
   * - 0x001
     - ``SWEEP_INTERVAL``
     - RW
     - 65,536
     - [31:0] cycles between round starts, 0 starts no round
   * - 0x002
     - ``TIMEOUT``
     - RW
     - 2,048
     - [15:0] cycles before a timeout replay
   * - 0x003
     - ``BACKOFF``
     - RW
     - 32
     - [7:0] cycles from a busy NACK to its replay
   * - 0x004
     - ``RETRY_LIMIT``
     - RW
     - 7
     - [2:0] retry count, and count of unanswered init requests, that marks a link failed. 0
       marks no link failed, so a far end that never answers holds ``qm_upd_ready`` low until it
       returns
   * - 0x005
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] no effect
   * - 0x008
     - ``LINK_FAILED``
     - RO
     - 0
     - [15:0] bit ``4 * g + l`` set while link ``l`` of group ``g`` is failed
   * - 0x009
     - ``SWEEP_STATUS``
     - RO
     - 0
     - [0] a round is running, [6:1] round number, 0 to 30
   * - 0x010 to 0x01F
     - counters
     - RC
     - 0
     - [31:0] saturating count (table below)

A write to an RO or RC register is ignored. An RC register returns its value and clears. Bits
above a register's field read 0 and ignore writes. Every other address reads 0 and ignores
writes.

.. list-table:: Counters
   :header-rows: 1

   * - Address
     - Name
     - Counts
   * - 0x010
     - ``rx_busy_drops``
     - data cells dropped because the queue to the banks was full
   * - 0x011
     - ``rx_duplicates``
     - duplicate cells dropped
   * - 0x012
     - ``rx_bad``
     - cells dropped beyond the window or for an invalid kind
   * - 0x013
     - ``tx_replays``
     - replayed cells sent
   * - 0x014
     - ``tx_timeouts``
     - timeouts acted on, for entries still unacknowledged when ack and replay took the flag
   * - 0x015
     - ``resyncs_dropped``
     - received resyncs dropped by the resync rule in the RX checker or in the bank, including
       those that reach a requesting end's word, and queued resyncs voided before they were sent
   * - 0x016
     - ``resyncs_skipped``
     - resyncs the sweep skipped for lack of a crossbar credit or of queue room, because a cell
       received on the word's link was on its way to the bank, or because the word was listed in
       its bank's return list for the repair of a failed link
   * - 0x017
     - ``grants_deferred``
     - received requests whose grant, not 0, was deferred for lack of a reply credit, on a failed
       link as on any other. The hold of a returned link defers no grant
   * - 0x018
     - ``parity_errors``
     - state words read with a parity error
   * - 0x019
     - ``down_discards``
     - queue-manager updates applied for a failed link that would have sent a cell, a request
       whose cell was discarded or a credit update whose grant was deferred. A discarded
       request's amount is also entered in its bank's return list and repaired after the return.
       A request that finds the list full is counted in the same way and is not repaired
   * - 0x01A
     - ``bad_ops``
     - queue-manager updates with the reserved operation
   * - 0x01B
     - ``link_failures``
     - links marked failed, at the retry limit or after unanswered init requests (each rise of
       a failed flag)
   * - 0x01C
     - ``live_updates``
     - updates applied by the four banks, from the queue manager and from every received cell
       that reaches a bank, a dropped resync included
   * - 0x01D
     - ``sweep_rounds``
     - sweep rounds completed, counted when a round ends
   * - 0x01E
     - ``sweep_grants``
     - grants sent by the sweep for a granting end that owed them
   * - 0x01F
     - ``excess_grants``
     - received grants larger than the outstanding count, whose excess was not subtracted

The first six count the partitions' ``sts_event`` pulses over all 16 links, and
``resyncs_dropped`` also the banks' drops. A counter adds every event of a cycle, up to 20, and
holds at 0xFFFFFFFF until it is read. It includes an event no later than eight ``core_clk`` cycles
after the event. The reserved operation is counted in ``bad_ops`` only, not in ``live_updates``.


Concurrent requests
===================

Where two requests meet on one address or resource, the outcome is as listed. "Free" means that
either order can occur and both are correct.

.. list-table:: State banks
   :header-rows: 1

   * - Case
     - Outcome
   * - two updates to one queue back to back
     - applied in the order taken, the second on the first's result (bypass)
   * - a queue-manager update and a received cell for one bank in one cycle
     - both applied one after the other, order free
   * - cells from two partitions for one bank in one cycle
     - both applied, order free, order from one partition kept
   * - the sweep's read and an update in flight to the same word
     - the sweep reads the newest value, and its resync follows the update's cell on the link
   * - the sweep's slot and a live update's SRAM access in one cycle
     - the sweep takes the cycle, the pending write slips one cycle, nothing is lost
   * - a queue-manager request or credit update with no crossbar credit for its link
     - waits in its bank's queue, and ``qm_upd_ready`` falls once that queue is full
   * - a queue-manager update for a failed link
     - taken without a crossbar credit and applied, a request's cell discarded and a credit
       update's grant deferred, counted in ``down_discards`` when a cell would have been sent.
       The sweep sends the deferred grant after the link returns
   * - a queue-manager request for a failed link, for a word that is listed in its bank's return
       list or while the list has a free entry
     - applied and its cell discarded, counted in ``down_discards``, and its amount added to the
       word's entry in the list or to a new entry. A request discarded while the word's entry is
       in the bank's pipeline takes a second entry. The amounts reach the far end by a repair
       after the link returns
   * - a queue-manager request for a failed link, for a word that is not listed while all 16
       entries of its bank's return list are taken
     - applied and its cell discarded, counted in ``down_discards`` as any other, and not entered
       in the list. No repair is sent for the word after the return, so its count is not repaired
       before new traffic, and only a sweep resync sent once the link is quiet repairs it. This
       is the design's current behaviour and a known limit (design review, section Review of the
       return repair's RTL, S3)
   * - a clear of a listed word while its link is failed
     - applied, and every entry of the word is removed from the return list, including an entry
       already in the bank's pipeline, which is cancelled. No repair of the word follows the
       return, because the requesting end's next resync carries the clear to the far end
   * - a queue-manager request or credit update for a link whose ``LINK_FAILED`` bit has
       cleared, while a bank's return list still holds an entry of the link or a repair of the
       link has not yet been numbered
     - the link is held, and the update is not taken until no list holds an entry of the link and
       every bank's last repair of it has been numbered, so every repair is numbered before the
       update's cell. The update waits in its bank's queue in the queue-manager port, and
       ``qm_upd_ready`` falls for every link once that queue is full. With 16 entries and no
       other traffic the hold ends about 100 cycles after the return. While the link's window is
       full the hold lasts until the window has room for the repairs. Grants sent on the link
       after a bank's last repair do not lengthen the hold, so under steady requests from the
       far end, while the window has room and the framer returns its credits, it ends at most
       about 130 cycles after the last repair leaves its bank's compute stage. The first cell of
       a held update then leaves ``lg<g>_tx_data`` at most about 130 cycles after the last
       repair's request cell, plus any wait for a crossbar credit or behind other cells of the
       link (specification, section Return of a failed link). Requests that the far end sends
       into one bank, at any rate, make each of that bank's repairs wait for at most one more
       credit of the link to come back
   * - a received request on a link that is failed or held after its return, or an owed grant
       for a link held after its return
     - as on any other link. The request reserves a reply credit and is answered with its grant,
       or without one has its grant deferred and counted in ``grants_deferred``. While its bank
       holds a due repair of the link, the repair takes a credit of the link that comes back
       first, and the request is taken at the intake's next turn, so it can find no credit
       where it would otherwise have found one, at most about once per repair. The owed grant
       is issued once its bank holds a credit for the link and counted in ``sweep_grants``. On a
       failed link the grant cell joins the link's ``xb_in`` queue like any other cell. A grant
       can be numbered before the link's repairs, which is harmless, because it names a queue
       that this end grants, which is never listed
   * - a sweep read of a word that is listed in its bank's return list
     - no resync, counted in ``resyncs_skipped`` and repeated by the next round, because the
       word's count holds amounts that the repair has still to carry. A resync read before the
       discard carries a count without them, and one read after the repair was issued follows
       the repair on the link
   * - the repair of a listed word after its link returns, as seen on the link
     - one request cell on ``lg<g>_tx_data`` for each entry, for the word's queue and carrying
       the entry's sum of discarded amounts, sent before any new cell of the link. It
       is numbered, kept in the window, replayed and acknowledged like any request, and the far
       end applies it as a received request and answers it with a grant, which reaches
       ``qm_gnt`` as any received grant. The repair of a request that was taken while the link
       was failed and computed after its return can follow the link's first new cells. An entry
       whose word no longer names the link is removed without a cell, and a link that has failed
       again keeps its entries. The order of the repairs is free. Whether a repair is counted in
       ``live_updates`` is not specified
   * - a received request with no reply credit for its link
     - applied with ``g`` = 0, grant deferred, counted in ``grants_deferred`` if the grant would
       not have been 0, and sent by the sweep's next read of the word
   * - a received grant while ``qm_gnt_ready`` is low
     - waits in the bank, so later cells from the partitions wait behind it in the crossbar, the
       partitions' queues fill and further data cells draw busy NACKs
   * - a sweep resync for a link with no crossbar credit, or with the bank's cell queue full
     - skipped, counted in ``resyncs_skipped``, repeated by the next round
   * - a sweep read while a cell received on the word's link for the same bank is in the
       crossbar or the bank's pipeline
     - the resync is skipped, counted in ``resyncs_skipped``, repeated by the next round
   * - a received resync while a request or grant of its link, already applied by a bank, waits
       in a bank's cell queue, the crossbar or ``xb_in``
     - dropped in the bank because ``p`` differs from the link's issue count, counted in
       ``resyncs_dropped``
   * - a sweep read of a word that no live update has written since the reset
     - no resync, because the cleared word's epoch 31 matches no round
   * - resyncs of one queue sent from both ends at once
     - cannot occur, because only a word with role 1 is resynced, and a received resync that
       finds role 1 is dropped and counted in ``resyncs_dropped``
   * - a granting end's word read by the sweep with ``out`` and ``credit`` both not 0 on a link
       that is not failed
     - the bank issues the owed grant ahead of other updates once it holds a credit for the
       link, also while the link is held after its return, counted in ``sweep_grants``, or the
       next round tries again
   * - a clear and a received grant of the same queue
     - applied in the order taken. A grant after the clear subtracts at most ``out``, so ``out``
       stays 0, its amount still adds to the credit balance and goes to ``qm_gnt``, and the
       excess is counted in ``excess_grants``
   * - a clear and a received resync of the same queue
     - at the requesting end the resync is dropped. At the granting end a resync applied after
       the clear sets ``out`` again, because the requesting end's count is the reference
   * - a request at the granting end of a queue, or a credit update at its requesting end
     - applied, and the word's role follows the update. Each queue is requested from exactly one
       end, so the counts of a queue used this way are undefined
   * - updates for one queue naming different links, at one end or at the two ends
     - applied, and resyncs go on the word's latest link. A queue keeps one physical link at both
       ends and moves only after a clear at both ends and the old link has drained, otherwise
       the counts are undefined
   * - two banks sending to one link, or to one partition, in one cycle
     - each uses its own credit, the crossbar sends one per cycle round-robin and the other
       waits holding its credit, order between banks free
   * - grant words from several banks for ``qm_gnt``
     - merged round-robin, order between banks free, order from one bank kept

.. list-table:: Link and window
   :header-rows: 1

   * - Case
     - Outcome
   * - cells of several links, or of several classes, waiting for one TX port
     - one cell a cycle. The three classes (replays, control cells, the in-order queue of new and
       resync cells) are served round-robin, and the links round-robin within a class. A link's
       in-order cells keep their order, and the order between links and classes is free
   * - a TX credit returned for a link in the cycle that a cell of that link is sent
     - both count, so the count is unchanged
   * - a TX credit returned while the link's count is 255
     - lost, because the count saturates, so the framer's buffer depth must be at most 255
   * - an ack and a NACK (or a pending replay) for one entry
     - an entry acknowledged before its replay is chosen by the TX arbiter is not replayed,
       otherwise one extra copy may go and the far end drops it
   * - a timeout and a NACK for one entry in one cycle
     - the entry is replayed, the retry count increments once (for the timeout) and the send time
       becomes now, a second copy is free
   * - a second plain NACK for a link while its replay register is busy and a NACK is held
     - the later NACK replaces the held one, and the earlier entry is recovered by a later NACK
       or its timeout
   * - a slot retired and reused while its replay is in flight
     - the replay is not sent, the new cell is kept
   * - a new cell's write and a replay's read of one cell RAM
     - never in one cycle, because the TX arbiter grants one cell a cycle for the partition
   * - a new cell's write, a timeout write-back and the timer's read of one meta RAM
     - the write-back first, with the link's new cells held for that cycle, then the new cell's
       write, and the timer's read is issued again in the next cycle
   * - an ack whose base retires many entries
     - all entries before the base retire in one cycle
   * - a busy NACK when the sender already holds four busy NACKs for the link
     - ignored, the timeout recovers the cell
   * - a link-init request while the receiving end is itself in ``init_wait``
     - applied as any init request (``init_wait`` clears and a reply is sent), a later reply is
       stale and ignored
   * - a link-init request while replays are pending
     - every entry of the window is replayed from the head, including entries that the latest
       ack map marks, extra copies are free
   * - a link accepts a request or grant while a resync of that link waits in its ``xb_in``
       queue, or within 31 cycles before one arrives there
     - the resync is void, not sent and counted in ``resyncs_dropped``
   * - a cell of a link for a bank waits in the partition's ``xb_out`` queue or output register
       within 31 cycles before a resync of that link from that bank arrives in its ``xb_in``
       queue
     - the resync is void, not sent and counted in ``resyncs_dropped``
   * - a link's init requests go unanswered
     - the link is marked failed once ``RETRY_LIMIT`` requests have each waited ``TIMEOUT``
       cycles, and the flag clears when ``init_wait`` clears, by an init request or reply
   * - a busy NACK when the link's busy NACK FIFO is full
     - not sent, the sender's timeout recovers the cell

.. list-table:: Registers and resets
   :header-rows: 1

   * - Case
     - Outcome
   * - a register write and a counter increment in one cycle
     - the write to a counter is ignored and the increment counts
   * - a read that clears a counter and an increment in one cycle
     - the read returns the count before that cycle's events, and the counter then holds those
       events, so none is lost
   * - a write to ``SWEEP_INTERVAL`` during a round
     - the round runs to its end, and the new value governs the next start
   * - a write to ``SWEEP_INTERVAL`` between rounds, of a value at or below the cycles already
       counted since the last start
     - a round starts at once
   * - a write of 0 to ``SWEEP_INTERVAL``
     - a round already running completes, and no further round starts
   * - a write to ``TIMEOUT``, ``BACKOFF`` or ``RETRY_LIMIT`` with replays pending
     - the new value applies from a few cycles after the write, and which value a pending entry
       uses is free
   * - two accesses to one register back to back
     - performed one after the other, the second sees the first
   * - a core reset during a register access
     - an access still held by the register side is performed after the core reset and
       acknowledged. A write that the core side performed before the reset may be acknowledged
       while the core reset runs, and is written again once it ends. Every write whose ``reg_ack``
       the master takes after ``core_rst_n`` fell leaves the written value, and so can a write
       whose ``reg_ack`` came up to about six ``reg_clk`` cycles before the fall
   * - a register reset during an access
     - the request is dropped and no acknowledge is delivered, and whether the core side performs
       an access it has already seen is free
   * - a register reset after the ``reg_ack`` of a write, while a core reset that began before
       that ``reg_ack`` still runs
     - the write leaves its value once the core reset ends, as under a core reset alone, provided
       ``reg_rst_n`` rises at least 13 ns (about three ``reg_clk`` cycles) before ``core_rst_n``;
       a register reset that ends later can drop the write's repeat
   * - both resets asserted during a register access
     - each domain follows its own reset sequence. The access is dropped without an acknowledge,
       whether the core side performs it is free, and every other register holds its reset value
       once both resets have ended, except that a write whose ``reg_ack`` came up to about six
       ``reg_clk`` cycles before ``core_rst_n`` fell can keep its value, as under a core reset
       alone
   * - a read of ``LINK_FAILED`` or ``SWEEP_STATUS`` while a bit changes
     - returns the value of one cycle during the access, before or after the change, which is
       free
   * - a transfer offered on the edges around reset assertion
     - taken on edges 1 to 3 of the reset sequence, none later, except on ``qm_gnt`` (section
       Ready after reset)
   * - a transfer offered in the first cycle after a reset ends
     - taken if the granting output is high in that cycle
