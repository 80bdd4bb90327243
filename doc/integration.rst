==============================
rtx engine integration notes
==============================

The engine is delivered as a hardened block ``rtx_top`` that contains four copies of the hardened
partition ``rtx_link_group``. It is delivered in two revisions with the same RTL. The base
revision has the base port budgets and link group 3's ports on the east edge. The ECO revision
has tighter budgets on the queue-manager ports and framer outputs, and link group 3's ports on
the east half of the south edge. Port lists, formats and transfer rules are in the interface
manual.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Pin
     - Provide
   * - ``core_clk``
     - 900 MHz (1.111 ns) in function, 100 MHz in scan shift
   * - ``reg_clk``
     - 250 MHz (4.0 ns) in function, asynchronous to ``core_clk``, 100 MHz in scan shift
   * - ``core_rst_n``
     - active low, asynchronous, low for at least three ``core_clk`` cycles with the clock running
   * - ``reg_rst_n``
     - active low, asynchronous, low for at least three ``reg_clk`` cycles with the clock running

Every flop is reset synchronously, so both clocks must run while their reset is asserted. Either
reset may be asserted alone while the other domain runs. A core reset clears the banks and
restarts every link with a link-init exchange, and the far end must keep its own state across it.

The insertion delay from each clock pin to every flop and SRAM clock pin is at most 595 ps and
the skew at most 100 ps, over the whole hierarchy. The chip's clock tree balances the block's
clock pins against the scheduler and framer neighbours with that figure. The ECO does not change
the tree, so both revisions have the same insertion delay and skew.


Port budgets
============

Budgets are external delays relative to the clock at the port registers' mean arrival. Minimum
input and output delays are 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Base input
     - Base output
     - ECO input
     - ECO output
   * - ``qm_upd_*``, ``qm_gnt_*``
     - ``core_clk``
     - 444 ps
     - 444 ps
     - 556 ps
     - 556 ps
   * - ``lg<g>_rx_valid``, ``lg<g>_rx_data``, ``lg<g>_tx_credit``
     - ``core_clk``
     - 422 ps
     - 
     - 422 ps
     - 
   * - ``lg<g>_tx_valid``, ``lg<g>_tx_data``, ``lg<g>_rx_credit``, ``lg<g>_ready``
     - ``core_clk``
     - 
     - 422 ps
     - 
     - 533 ps
   * - ``reg_*``
     - ``reg_clk``
     - 2.0 ns (50%)
     - 2.0 ns (50%)
     - 2.0 ns (50%)
     - 2.0 ns (50%)

Every input, clocks included, is timed as driven by ``BUFx4_ASAP7_75t_R``, and every output as
loaded with 10 fF. These stand for the neighbours' drivers and loads. Setup uncertainty is 33 ps
and hold uncertainty 8 ps. The asynchronous reset pins are bounded by a maximum delay into their
synchronizers.


Pin sides
=========

.. list-table::
   :header-rows: 1

   * - Edge
     - Base
     - ECO
   * - west
     - ``qm_upd_*``, ``qm_gnt_*``
     - unchanged
   * - east
     - ``lg0_*`` to ``lg3_*``, groups 0 to 3 from north to south
     - ``lg0_*`` to ``lg2_*`` unchanged
   * - north
     - clocks, resets, register port, scan
     - unchanged
   * - south
     - none
     - ``lg3_*`` (all 147 pins) in the east half

Pin counts and spacing are derived in the specification, section Floorplan.


Neighbours
==========

The framer of each link group must keep to the credit rules of the interface manual. It holds no
credits and sends nothing while ``lg<g>_ready`` is low, returns its own buffer depth (at most 255
per link) as TX credits after ``lg<g>_ready`` rises, and sends a cell only with an RX credit. The
engine returns eight RX credits per link. One link can therefore receive a cell every cycle only
if the framer's credit loop is at most eight cycles, and a link at the average rate of one cell in
four cycles tolerates a loop of 32 cycles. Cells may be lost between the engines, but one link
must not reorder them.

The far end of every link must run the same link protocol, including link-init after its own
reset and the resync rule with its void rule. Each link's window holds 160 entries, so a link
sustains its average rate of one cell in four cycles only while its round trip, from a cell's
send to the ack that retires it, is at most 640 cycles.

The queue manager sees ``qm_upd_ready`` fall when updates for a link without crossbar credits
have filled their bank's queue in the port. Every other update then waits until that link drains
or is marked failed. When ``qm_gnt_ready`` stays low, received grants wait in the banks, the
link groups answer further data cells with busy NACKs, and the far ends replay them after the
back-off.

The register master must hold its request until ``reg_ack``, as the interface manual,
section Register handshake, describes.


Scan
====

The block has 20 scan chains behind ``scan_in[19:0]`` and ``scan_out[19:0]``, all enabled by
``scan_en`` and shifted at 100 MHz on both clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 15
     - ``core_clk``
     - partition ``g`` chain ``c`` as chain ``4 * g + c``
   * - 16 to 18
     - ``core_clk``
     - the top's own core-domain flops
   * - 19
     - ``reg_clk``
     - the top's register-domain flops

The scan flops have only an inverting output, so every stage inverts the shifted data. The
chains are stitched in the netlist by the flow, and in the RTL ``scan_out`` is 0. ``scan_en``
also enables every clock gate, so all flops shift.


Hand-off views
==============

Each revision is handed off with the views below, for the top and for the partition. Both
revisions share the partition's views, because the partition database is frozen for the ECO.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the layout
   * - LEF
     - the block abstract for chip floorplan and routing
   * - Liberty, slow and fast
     - the timing abstract for chip timing
   * - Verilog netlist
     - the routed netlist, with scan stitched
   * - SPEF
     - parasitics extracted from the routed layout, at each corner
   * - SDC
     - the block's constraints in each mode of its revision

The kit ships the fakeram SRAMs with LEF, Liberty and Verilog views only, so the GDS does not
contain their layout. Their Liberty views are typical only and are derated by 10%, so the timing
figures of paths through the SRAMs are estimates.


Power
=====

The block takes its supply on M9 and M8. The static IR drop inside the block is held to 3% of the
supply on each rail, 2.0% in the top and 1.0% in the partitions, and the chip's own drop comes in
addition. The SRAM powers used for the IR analysis are listed in the specification, section Power
grid and IR drop.


Residual risks
==============

.. list-table::
   :header-rows: 1

   * - Risk
     - Effect
   * - typical-only SRAM views
     - SRAM path timing is an estimate
   * - the known counterexamples to the resync rule (specification, section Resync rule)
     - a resync can leave the far end's outstanding count wrong, and a later round does not
       reliably repair it
   * - a far end that never answers link-init
     - its link is never marked failed, and an update for that link holds ``qm_upd_ready`` low
   * - a failed link that returns
     - its queues are not resynced before new traffic, and a grant discarded while it was failed
       loses its credit at the granting end
   * - all of a link's queues in one bank
     - the link runs at about 0.2 cells a cycle, below its share of 0.25
   * - a window of 160 entries
     - a link whose round trip exceeds 640 cycles runs below one cell in four cycles
