==============================
rtx engine integration notes
==============================

The engine is delivered as a hardened block ``rtx_top`` that contains four copies of the hardened
partition ``rtx_link_group``. It is delivered in two revisions with the same RTL and the same
partition database. The base revision has the base port budgets and link group 3's ports on the
east edge. The ECO revision has tighter budgets on the queue-manager ports and framer outputs, and
link group 3's ports on the east half of the south edge. Both revisions keep the cell name
``rtx_top``, so a chip instantiates one or the other. Port lists, formats and transfer rules are
in the interface manual.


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
     - active low, asynchronous, low for at least three ``reg_clk`` cycles with the clock running;
       at power-up and after scan shift, when both resets are asserted, it rises no earlier than
       ``core_rst_n``; at other times the two resets can rise in either order

Every flop is reset synchronously, so both clocks must run while their reset is asserted. Either
reset may be asserted alone while the other domain runs. A core reset clears the banks and
restarts every link with a link-init exchange, and the far end must keep its own state across it.
The outputs that grant a transfer fall on the third clock edge after the reset pin is seen low,
as the interface manual, section Ready after reset, states.

The chip's clock tree balances the block's clock pins against the scheduler and framer neighbours
with an insertion delay of at most 595 ps from each clock pin to every flop and SRAM clock pin,
and a skew of at most 100 ps over the whole hierarchy. These are the specification's limits. The
ECO keeps the clock tree of the base, its cells, places and sinks, and moves no register, so a
sink's arrival changes only with the coupling of the ECO's new wires. Its exit check compares the
arrival at every sink of both revisions at SS and FF.

.. list-table:: Clock latency (flat timing with both levels' extracted parasitics)
   :header-rows: 1

   * - Figure
     - Limit
     - Base, SS
     - ECO, SS
   * - ``core_clk`` insertion, pin to latest sink
     - 595 ps
     - 505.4 ps (401.8 ps earliest); FF 342.6 ps
     - pending (``make eco-clock-change``)
   * - ``core_clk`` skew
     - 100 ps
     - 103.6 ps, misses; FF 82.0 ps
     - pending (``make eco-clock-change``)
   * - ``reg_clk`` skew
     - 100 ps
     - 103.8 ps, misses (73.5 to 177.3 ps); FF 60.1 ps
     - pending (``make eco-clock-change``)
   * - largest change at one sink, SS and FF
     - 5 ps (the exit check's bound)
     - 
     - pending (``make eco-clock-change``)
   * - partition clock pins from the top's pin
     - 270 ps
     - 202.3 to 208.9 ps; FF 125.1 to 142.2 ps
     - as the base
   * - partition pin to its latest sink
     - 300 ps
     - 296.2 to 296.8 ps (spread inside each copy 89.2 ps); FF 200.0 to 200.4 ps
     - as the base

The base figures are from ``make clock-tree-check`` on run ``r2``'s routed levels (top at
``d6dd532``), with ``signoff``'s extracted parasitics, and are of the RTL before commit
``4cd421f``. Both skew misses are at SS. The latest ``core_clk`` sinks there were the partitions'
crossbar-queue ``held_count`` registers clocked through two delay buffers each for setup (503.8
to 505.4 ps), registers that the crossbar of ``4cd421f`` no longer has, and the earliest the
queue-manager port registers (401.8 ps). The latest ``reg_clk`` sinks are the register block's write holding
registers and the earliest its port registers at the pins. Until a base that meets the limits
is signed off, a chip that balances against this block should use the measured latency, not the
limit.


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
   * - ``scan_*`` in function
     - ``core_clk``
     - 444 ps
     - 444 ps
     - 444 ps
     - 444 ps

In function the scan ports of the ``core_clk`` chains have 444 ps both ways in both revisions,
since the ECO revision tightens only the queue-manager and framer output budgets
(specification, section ECO, designed in). Until commit ``8367de8`` the constraints gave them the
queue-manager budget of their revision, 556 ps in the ECO revision (runs ``e1`` to ``e3``). In
scan shift every scan and register port has half the
shift period, and the functional ports keep their revision's budgets. ``qm_gnt_ready`` has no
port register of its own and drives the load enables of the grant port registers, so its budget
covers that fan-out. Every input, clocks included, is timed as driven by
``BUFx4_ASAP7_75t_R``, and every output as loaded with 10 fF. These stand for the neighbours'
drivers and loads. Setup uncertainty is 33 ps and hold uncertainty 8 ps. The asynchronous reset
pins are bounded by a maximum delay of one ``core_clk`` period into their synchronizers.

The constraints of each mode are ``constraints/rtx_top.sdc`` (modes ``func`` and ``shift``) and
``constraints/rtx_top_eco.sdc`` (modes ``eco_func`` and ``eco_shift``), with the mode named in
``SIGNOFF_MODE``. The hand-off carries each mode's constraints written out flat.


Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Base
     - ECO
   * - west
     - ``qm_upd_*``, ``qm_gnt_*`` on M4
     - unchanged
   * - east
     - ``lg0_*`` to ``lg3_*`` on M4, groups 0 to 3 from north to south, each group within its
       quarter of the edge less 5.4 um at either end
     - ``lg0_*`` to ``lg2_*`` unchanged
   * - north
     - clocks, resets, register port and scan on M5, west of the east column of partitions
     - unchanged
   * - south
     - none
     - ``lg3_*`` (all 147 pins) on M5, from x = 450.252 to 506.316 um at a pitch of 0.384 um
       (eight M5 tracks)

The ECO keeps link group 3's pin order around the south-east corner: the southernmost pin of the
base's east edge becomes the easternmost pin of the south edge. The pins lie in the band along
the east half of the south edge that the base keeps free of rows and of other top routing. Their
port registers and port buffers stay in the column at the east edge, on the frozen clock tree,
and a wire along the band joins each pin to its buffer. That wire is at most about 115 um, about
20 fF at the kit's M5 capacitance (an estimate from the floorplan, not from an extraction), and
the framer's driver sees it on link group 3's inputs. Exact pin shapes are in each revision's LEF.
Pin counts and spacing are derived in the specification, section Floorplan.


Power
=====

The block takes its supply on its M9 straps, which are its ``VDD`` and ``VSS`` pins. They are
1.6 um wide and run across the core's height, a strap of each rail every 5.4 um, centred at
x = 4.16 + 5.4 k um for ``VSS`` and x = 6.86 + 5.4 k um for ``VDD``. Both revisions are analysed
with the same bumps: 12 um pads on a checkerboard of 21.6 um in x and 29.52 um in y, the first
``VDD`` pad centred at (8.21, 10.08) um, so that two rows lie along the partitions' pin middle
rows at y = 69.12 and 187.2 um. Each pad feeds the two straps of its rail that run under it. The
chip must feed the straps at that pattern or denser. The sign-off configurations of both
revisions list the feed points, and ``scripts/bump_sources.py --check`` fails when either list
differs from the pattern.

The static IR-drop limit of 3% of the supply on each rail is shared as 2.0% for the top and 1.0%
inside the partitions, because the drops of the two levels add. The chip's own drop comes in
addition. The SRAM powers used for the analysis are listed in the specification, section Power
grid and IR drop.

.. list-table:: Measured static drop
   :header-rows: 1

   * - Level
     - Share
     - Measured
   * - ``rtx_link_group``
     - 1.0%
     - pending (sign-off of the rebuilt partition)
   * - ``rtx_top``, base
     - 2.0%
     - pending (sign-off of the rebuilt base, with each partition's own power)
   * - ``rtx_top``, ECO
     - 2.0%
     - pending (sign-off of the ECO revision)

The ECO places no cell in the band and changes only cells between the changed ports and their
registers, so its drop is expected to follow the base's. Its own sign-off analyses it.


Scan
====

``scan_en`` enables every chain and every clock gate. Chains 0 to 15 are the partitions' chains
(partition ``g`` chain ``c`` as chain ``4 * g + c``), the last chain holds the top's
``reg_clk`` flops, and the chains between them hold the top's own ``core_clk`` flops. The number
of chains is the width of ``scan_in`` in the hand-off netlist. Shift runs at 100 MHz on both
clocks. The scan flops have only an inverting output, so every stage inverts the shifted data.
The chains are stitched in the netlist by the flow, and in the RTL ``scan_out`` is 0. The ECO
changes no chain.


Hand-off views
==============

``make handoff`` writes the views of both revisions and of the partition under
``build/handoff``, one folder each (``rtx_top``, ``rtx_top_eco``, ``rtx_link_group``). The
partition's views serve both revisions, because its database is frozen for the ECO.

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``NAME.gds``
     - the layout, with the partitions' layout merged in at the top
   * - ``NAME.lef``
     - the block abstract, for chip floorplan and routing
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - the timing abstract at SS, TT and FF, each written alone, with clocks propagated
   * - ``NAME.v``
     - the routed netlist, scan stitched, without fill and tap cells
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - parasitics extracted from the routed layout
   * - ``NAME_MODE.sdc``
     - the block's constraints in each of its revision's modes, written flat

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same
extraction. The timing abstracts are written without the constraints' input drivers, because
the abstract would otherwise count the clock port's driver in every arc. The top's abstracts
contain the partitions as their own abstracts.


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
have filled their bank's queue in the port and one more update for that bank has been parked.
Every other update then waits until that link drains or is marked failed, because the port is in
order. When ``qm_gnt_ready`` stays low, received grants wait in the banks, the
link groups answer further data cells with busy NACKs, and the far ends replay them after the
back-off.

The register master must hold its request until ``reg_ack``, as the interface manual,
section Register handshake, describes.


Residual risks
==============

Figures marked as estimates rest on a timing abstract or on an SRAM model that has a typical view
only.

.. list-table::
   :header-rows: 1

   * - Risk
     - Effect
   * - every timing figure of a path through an SRAM (the fakeram views are typical only and
       carry a 10% derate)
     - an estimate
   * - every figure from the top's timing abstracts, and the top's own sign-off timing, which
       takes the partitions as their abstracts
     - an estimate, within the 4 to 6 ps by which hold inside a partition read worse in flat
       timing
   * - the timing views written by the flow (the partition's, which the top's sign-off reads,
       and the hand-off Liberty of both levels) give each input one setup and one hold value,
       taken with a sharp edge at the pin
     - a slow edge at an input slows the first cell behind it and is not seen in the views. On
       the ECO revision's first run, ``scan_in[13]`` reached link group 3 with a 150 ps edge
       and missed setup by 27.4 ps in flat timing while the top's sign-off read it as met. The
       flat timing check covers the top's partition inputs; a chip that drives the block's
       inputs through long wires must allow for it
   * - the fakeram SRAMs have no layout, so their windows in the GDS hold no drawn shapes and
       DRC and LVS see only their pins and blockages
     - shapes near and inside the SRAM windows are not checked, and the chip's DRC sees the
       same windows
   * - both levels of the base are signed off on databases carried between runs (partition
       ``p23``, top ``t14``), not on one rebuild from a clean checkout; hold across the
       hierarchy is thin: +2.3 ps at FF by flat timing, +6.0 ps by the top's own sign-off on
       the partition's abstracts
     - a rebuild is not expected to repeat those databases exactly, and is judged again by the
       same sign-off; a changed partition view can move the top's hold by a few picoseconds
   * - the ECO revision rebuilt by run ``r2`` misses ``signoff`` by 2.1 ps of setup in
       ``eco_func`` at SS at one endpoint, the base's worst path (+0.9 ps in the base), which
       lies outside the ECO's reach and was slowed by its reroute of every net; its
       disturbance and per-sink clock-change checks pass
     - the revision is not signed off on the current commit; the base needs more margin on
       that path, or the ECO's repair must take in base endpoints near zero
   * - run ``r2`` rebuilt both levels from a clean checkout: the partition and the top pass
       ``signoff`` (the top by a recorded run), but the clock skew across the hierarchy is
       103.6 ps for ``core_clk`` and 103.8 ps for ``reg_clk`` at SS, against 100 ps
     - a chip that balances against the block should use the measured arrivals (section
       Clocks and resets); the ``core_clk`` miss came from the partition's delay buffers at
       three crossbar-queue registers, which the RTL of ``4cd421f`` no longer has
   * - in the ECO revision link group 3's port registers stay at the east edge, up to about
       115 um of band wire from their pins, while the specification, section ECO, designed in,
       plans them to follow the pins
     - the moved inputs load the framer's driver with that wire, and the outputs drive it from
       the port buffer at the register, which the ECO's repair may upsize
   * - a bank's list of returned words holds 16, and can fill under ordinary load (design
       review, finding S3)
     - a word that finds the list full is not repaired before new traffic after a failed link
       returns
   * - in the signed-off top (``t14``) the seven ``core_clk`` scan chains hold 1,363 to 1,365
       flops, longer than a partition chain (1,174); from commit ``b7b7027`` nine chains hold
       1,060 to 1,062 at placement (``t15``), not yet routed or signed off
     - until a top with nine chains is signed off, the chip's scan shift takes 1,365 cycles a
       pattern, not the partition's 1,174
   * - all of a link's queues in one bank
     - the link runs at about 0.2 cells a cycle, below its share of 0.25
   * - a window of 160 entries
     - a link whose round trip exceeds 640 cycles runs below one cell in four cycles
   * - ``qm_gnt_ready`` drives the grant skid buffer's load enables from its pin, without a port
       register
     - it has more logic behind it than any other input; on the base it keeps 156.7 ps of setup
       slack at the ECO's 556 ps budget (flat timing on ``t14`` with ``p23``), above the 120 ps
       reserve
