=============================
Top closure on the reviewed RTL
=============================

The top was rebuilt from synthesis on the reviewed RTL, with the designed trunk of its tree
stage, every queue-manager and link-group port register pinned beside its pin, the resized power
grid and the partition's abstract obstructed from M1 to M5. Synthesis gives 40,421 cells of the
top's own. Two runs decided the tree.

Run ``t4``: scan chains and the partition's placed views
=========================================================

The first placement stitched the top's 7,322 flops into six core_clk chains and one reg_clk
chain::

    [INFO FLW-0925] scan chain 16 on core_clk: 1197 flops

A partition chain holds about 1,173 flops, so a top chain was the longest in the design. The RTL
gives the top seven core_clk chains (``scan_in`` and ``scan_out`` of 24 bits), 1,026 to 1,028
flops each, and the floorplan check passes on the new placement::

    PASS scan chain 22: 1028 flops on ['core_clk']
    PASS every scan flop is on a chain: 7322 flops

The tree stage of ``t4`` read the partition's views of its placed database, written for an ideal
clock, in which the clock pin carries the whole clock net of the partition (4,699 sinks). The
trunk's three stages to each partition pin could not drive it::

    [INFO FLW-0972] u_link_group0 clock pin at 920.9 ps, partition registers from about 1171.4 ps
    [INFO FLW-0975] tap balance round 9: target 1189.1 ps, 42 taps early

The run was stopped. The top's tree stage now reads the partition's views of its own tree stage,
in which the clock pin drives the root buffer alone (2.70 fF at SS).

Run ``t5``: the tree
====================

With those views the trunk reaches the partition pins within their share, and the tap balance
settles after eight rounds::

    [INFO FLW-0972] u_link_group0 clock pin at 193.6 ps, partition registers from about 444.1 ps
    [INFO FLW-0972] u_link_group3 clock pin at 208.4 ps, partition registers from about 458.9 ps
    [INFO FLW-0975] tap balance round 8: target 458.9 ps, 0 taps early
    [INFO RSZ-0032] Inserted 3944 hold buffers.

Measured on the tree stage's database with placement parasitics, each corner in a session of its
own, over the top's own 7,189 register and SRAM clock pins. The partitions' sinks are their
pins' arrival plus the partition's own spread at the same corner (run ``p1``: 245.1 to 279.5 ps
at SS, 147.7 to 188.8 ps at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run ``top-route`` (earlier RTL)
     - Run ``t5``, tree stage
   * - top pin to each partition pin, SS
     - at most 270 ps
     - 323.5 to 341.5 ps
     - 198.8 to 225.7 ps
   * - top's own sinks, SS
     -
     - 
     - 444.8 to 507.1 ps
   * - every sink across the hierarchy, SS
     - at most 595 ps, skew at most 100 ps
     - 439.6 to 679.8 ps, 240.2 ps
     - 443.3 to 507.1 ps, 63.8 ps
   * - every sink across the hierarchy, FF
     - skew at most 100 ps
     - 190.1 ps
     - 274.8 to 342.2 ps, 67.4 ps
   * - setup and hold slack at the tree stage
     - at least 0
     -
     - -2.5 ps (SS, TNS -12.5 ps), -2.7 ps (FF)

Global route, run ``t5``
========================

The trunk's nets are routed on M6 and M7 with twice the default spacing. All 46 branches leave the
root at the north clock pin, so their first stages run side by side, and the first rounds of
rerouting overflowed around the root and over the top's logic. The router then dropped the
spacing rule on the most congested trunk nets, 21 of them, and finished with no overflow::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_bank_column0_north_1_clock
    M6             1662063        164977            9.93%             0 /  0 /  0
    M7             2484258         38994            1.57%             0 /  0 /  0
    Total         89157353        900886            1.01%             0 /  0 /  0

The repair after global route took setup from -279.8 ps (379 endpoints, worst at the partition
pin ``u_link_group2/cfg_timeout[15]``) to -39.2 ps at 11 endpoints (worst at a counter's clock
gate enable in ``u_regs``), and put in 535 hold buffers to +10.0 ps. The step took 1 h 19 min on
7 threads.

The router warns 811 times of an underflow when it reduces a cell's capacity by the keep-out
regions beside link group 3 (GRT-0114), where the cells along the partition's edge have no M3 to
M5 tracks, and it reads those cells as full of capacity instead. Its resource table shows the
effect on M3 to M5. The regions should stop one routing cell short of the partition. That was
not changed in this run, so detailed routing may have to clear wires that the global route put
there.

Run ``t6``: the top from a clean build to detailed route
========================================================

Run ``t6`` builds the top from synthesis with the flow of commit ``7d667b8`` on the tree-stage
views of partition run ``p2``. It differs from ``t5`` in the keep-out regions beside link group 3,
which now stop two routing cells short of the partition. The router's underflow warnings fell
from 811 to 4, and the resource table counts the partitions' M2 to M5 as the abstract leaves
them, with no tracks (total usage 9.19% against the 1.01% that ``t5`` read with the partitions
counted as free)::

    M6             1665450        174220           10.46%             0 /  0 /  0
    M7             2554728         39043            1.53%             0 /  0 /  0
    Total          9900921        909638            9.19%             0 /  0 /  0

The tree came out as in ``t5``. The trunk reaches the partition pins at 192.1 to 211.3 ps, the 44
taps balance in nine rounds to the latest partition's registers at 461.8 ps, and the taps'
register means lie between 441.8 and 461.0 ps, by the flow's own estimate. The tree stage put in
4,214 hold buffers. The global route dropped the trunk's spacing rule on 22 nets and took
37 minutes on 7 threads, against 1 h 19 min for ``t5``. Its repair started from -1,867 ps at
link group 2's configuration inputs, ended at -83.1 ps and put in 875 hold buffers.

Detailed routing took 52 minutes on 7 threads and ended clean in its seventh round::

    [INFO DRT-0199]   Number of violations = 16235.
    [INFO DRT-0199]   Number of violations = 1616.
    [INFO DRT-0199]   Number of violations = 1023.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 0.

The first round's 16,235 violations were the usual kinds of a first pass, most of them on M2 and
M3 (end-of-line keep-out 4,419 and shorts 1,381 on M2), none of them concentrated.

Timing of the routed top with the flow's extraction, one corner a session, on the partition's
tree-stage views:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup slack
     - +4.5 ps
     - +337.9 ps
   * - hold slack
     - -10.9 ps
     - -16.4 ps (TNS -293.1 ps)
   * - pins over the 320 ps slew limit
     - 30
     - 18

Most of the slew misses are the D pins of link groups 1 and 2's ``tx_data`` port registers, up to
671 ps. Each is fed by the strong buffer that the flow places at the partition's output pin, over
a wire of up to 225 um that crosses link group 0 or 3 with no room for a repeater. The extraction
gives one such net 4.8 kohm in a single 173 um segment and 19 fF of coupling to its neighbour in
the bus, against 6 fF to ground::

    *RES
    4 *9353:12 *9353:14 4797.92
    *CAP
    12 *9353:14 *9578:14 0.0190888

The 330 nets that cross a partition now get twice the width and twice the spacing on M6 and M7,
in the global route hook, which the ECO stage sources too. The ECO stage reroutes every net whose
routing rule changed, so the routed top takes the rule without a new route from scratch.

ECO stage on run ``t6``
=======================

The ECO stage (``make top-eco``) read the routed top with the flow's extraction, gave the 330
crossing nets their new rule, repaired slew, setup and hold, and rerouted 905 nets::

    [INFO FLW-0948] 330 nets with a new routing rule
    [INFO RSZ-0038] Inserted 25 buffers in 16 nets.
    [INFO RSZ-0032] Inserted 180 hold buffers.
    [INFO FLW-0951] 905 nets rerouted

Its detailed route ran 1 h 40 min on 7 threads, with the partition's route beside it on 8, from
8,473 violations after the first round to none after the sixteenth. The step then stopped on
``write_sdc`` with ``invalid command name "amp"``, after the fill stage's database had been
written. The ECO changes no constraint, so the fill stage now keeps the final stage's SDC, and
the final report was run on the written database.

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction, one corner a session
     - Routed ``t6``
     - After the ECO stage
   * - setup slack, SS
     - +4.5 ps
     - +18.1 ps
   * - hold slack, FF
     - -16.4 ps (TNS -293.1 ps)
     - -4.5 ps (TNS -41.1 ps), at bank 0's state RAM data inputs and one scan input
   * - pins over 320 ps of slew, SS
     - 30, up to 671 ps
     - 17, up to 624 ps
   * - router violations
     - 0
     - 0

The wider rule brought link group 1's crossing nets to within 18 ps of the limit, but link
group 2's stayed at up to 624 ps. Their wires do not cross link group 3 on M6 or M7, where the rule
applies. The extraction of ``lg2_tx_data_8_crossing_net`` has segments of 4.8 and 1.6 kohm joined
by 17.2 ohm vias, which are the vias between M2 and M4, so the net runs around link group 3 on
the lower layers, through the south band and up the east strip that the base keeps for the ECO
revision's moved ports, to the port registers in the east column beside link group 3. Closing
these pins needs the routes kept on M6 and M7 over link group 3, for example by taking the lower
layers out of the band and the strip. That was not tried in this round.

Run ``t8``: the global route's overflow, and runs ``t8a`` to ``t8c``
====================================================================

The global route of ``t8`` had not converged after 1 h 25 min. Its congestion reports showed two
kinds of overflow. Near the crossing nets' port registers in the east column, a few GCells were
one track over. Beside bank 2's state RAM, and in later reports at other spots, single GCells
carried about 200 units of demand against a capacity of 16 to 21, each on one clock net of the
trunk and the grant queue's clock gates that it feeds::

    violation type: Vertical congestion
        srcs: net:clock_trunk_pair_gap_southb_5_clock
        comment: capacity:21 usage:200 overflow:179
        bbox = (111.7200, 110.5800) - (112.2900, 111.1500) on Layer -

The hook limited every clock net to M6 and M7. That range covers the leaf nets behind the clock
gates as well, 2,077 clock nets in ``t8`` against 1,505 in ``t6``, since the return lists' entries
are clock-gated. Three global routes were then run side by side from ``t8``'s tree-stage
database, each with one change.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``t8a``
     - no wider rule on the crossing nets
     - still in its rounds against overflow after 20 minutes, stopped, with 22 trunk nets
       already without their spacing rule
   * - ``t8b``
     - the east strip kept free on the upright layers (M3, M5, M7) only
     - still in its rounds after 20 minutes, stopped
   * - ``t8c``
     - clock nets on M4 to M7
     - no overflow after 7 min 47 s, one trunk net without its spacing rule

``t8c``'s route hook is now the committed one. After its repair at the global route the top had
+0.15 ps of setup slack by the flow's estimate (from -85.8 ps, at the register block's counter
clock gates), and hold was met with its 10 ps margin after 1,495 hold buffers::

    M6             1665450        291039           17.48%             0 /  0 /  0
    M7             2554728         24278            0.95%             0 /  0 /  0
    Total          9887079       1099086           11.12%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:07:47
    [INFO RSZ-0032] Inserted 1495 hold buffers.

In ``t8c`` link group 2's crossing nets cross link group 3 on M6 with their wider rule, and climb
the east strip on M3 to M5 to their port registers. ``lg2_tx_data_8_crossing_net`` runs from
x 341 um to 499 um on M6 at y 26.8 um.

Run ``t8c`` to GDS, and ``signoff`` on it
=========================================

``t8c`` went on from its global route to GDS with the committed flow. Its detailed route was
clean after five rounds (24,676, 3,064, 71, 14, 14, then 0 violations) and took 1 h 36 min on 7
threads, on a machine shared with three other runs. ``signoff`` then ran whole on it, with the
partition's tree-stage views and ``p2``'s routed GDS::

    SIGNOFF FAIL rtx_top (not signed off): 23 passed; failed: size, drc, slack, electrical,
    levels, record; open: gatesim; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``t8c``
   * - equiv, lvs, routing, crossings, clocks, ir, power, rtl, corners, parasitics, sdc,
       constrained, exceptions, bench, coverage, mutants, goals
     - pass; the RTL comparison, the layout comparison and the clock checks failed on the
       first full pass and pass here. Power 287.1 mW
   * - size
     - 47,271 cells, buffers and ties aside, against at most 48,000 (50,856 at synthesis with
       them); fails only because the pending row for it stood, which is removed
   * - slack
     - setup -11.7 ps at SS on ``qm_gnt_ready`` to ``u_qm_port/qm_gnt_data[13]`` (25 endpoints),
       the one input without a port register; hold -14.0 ps at FF on 110 crossbar endpoints
   * - electrical
     - 59 pins over the 320 ps slew limit at SS, worst 764 ps at ``lg2_tx_data[66]``'s port
       register, the crossing nets of link group 2
   * - drc
     - 120 M6 and 8 M7 wires of the crossing nets' double width (M6.W.3, M7.W.3), and 16 M4.W.3
       and 10 M4.AUX.3 inside the partition copies, from the partition's trunk rule
   * - gatesim
     - the layout netlist's 48 runs pass; every run on the synthesized netlist fails at seed 2,
       on the link group's credit assertion at the third clock edge
   * - levels, record
     - the partition has no passing run, and the top has no recorded row

The gate simulation's miss was traced from the simulator's logs and a monitor bound into a
rerun of one seed-2 run. At the first edge the partition's own reset synchronizer powered up low,
which armed its assertions, and the top's unreset port registers ``rx_valid_q[0]`` and
``ready_seen[0]`` powered up high, so a cell of no framer entered at the second edge and the
credit count reached 9. The real reset reaches the partition at the sixth edge and clears all of
it. The assertions now arm only after two lows in a row. The netlists do not change.

The wider rules now take three times the minimum width, and the partition's trunk rule as well,
so the deck's width rules hold from the next runs on.

ECO stage on run ``t8c`` (run ``t8e``)
======================================

The ECO stage ran on a copy of ``t8c``'s routed database. It repaired slew on 41 nets, setup and
hold (159 hold buffers), rerouted 686 nets, and its detailed route went from 3,210 violations to
none in six rounds::

    [INFO RSZ-0038] Inserted 39 buffers in 41 nets.
    [INFO RSZ-0032] Inserted 159 hold buffers.
    [INFO FLW-0951] 686 nets rerouted

``signoff``'s slack and electrical checks were then run alone on the result.

.. list-table::
   :header-rows: 1

   * - Figure, ``signoff``
     - ``t8c``
     - ``t8e``
   * - setup slack, SS
     - -11.7 ps, 25 endpoints
     - -3.9 ps, one endpoint (``u_bank3/take_link[1]`` to ``cell_claims[1]``)
   * - hold slack, FF
     - -14.0 ps, 110 endpoints
     - -10.0 ps, 71 endpoints, scan inputs of the crossbar's arrival queues
   * - pins over 320 ps of slew, SS
     - 59, up to 764 ps
     - 5, up to 643 ps, link group 2's crossing nets

The flow's estimate after the ECO's repair read +10.0 ps of hold at FF, 20 ps better than
``signoff``, so the ECO's hold margin does not cover the difference between the flow's
multi-corner session and ``signoff``'s timing one corner at a time.

Run ``t10``: the top on the fixes of S4, S8 and S9
==================================================

Run ``t10`` builds the top from synthesis on the RTL of ``b13bd8f`` (the fixes of S4, S8 and
S9), with the partition's tree-stage views of ``p10``. The tree stage put the partition clock
pins at 197.5 to 216.6 ps and balanced every tap to the partition registers' 471.3 ps, and its
hold repair put in 4,811 buffers (3,944 in ``t8c``)::

    [INFO FLW-0972] u_link_group0 clock pin at 197.5 ps, partition registers from about 452.2 ps
    [INFO FLW-0972] u_link_group3 clock pin at 216.6 ps, partition registers from about 471.3 ps
    [INFO RSZ-0032] Inserted 4811 hold buffers.

The first global route did not converge. After 25 rounds 20 edges were left, all at x 480 to
514 um and y 40 to 80 um, in the strip between link group 3 and the east edge, where the router
keeps 0.8 of each layer's tracks for the ECO's moved ports. The nets there were link group 3's
own crossing nets (``lg3_rx_data_*_crossing_net``), which run from their east ports into the
partition through the strip at y 55 to 58 um. The router then dropped a trunk's rule and stopped::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_east_edge3_4_clock
    [ERROR GRT-0183] Net lg1_tx_data_52_crossing_net: heap underflow during 3D maze routing.

The ECO moves exactly those ports and so frees their tracks, so the strip now keeps half of each
layer. From the same tree-stage database the global route passed after ten rounds with 11.2% of
the tracks in use, and its repair ended at +0.01 ps of setup and +10.0 ps of hold by the flow's
estimate (86 buffers, 14 hold buffers). The
detailed route took 1 h 41 min on 7 threads and ended with no violation::

    [INFO DRT-0199]   Number of violations = 26206.
    [INFO DRT-0199]   Number of violations = 3567.
    [INFO DRT-0199]   Number of violations = 2498.
    [INFO DRT-0199]   Number of violations = 109.
    [INFO DRT-0199]   Number of violations = 0.

``signoff``'s gate-level simulation ran alone on ``t10``'s synthesized and routed netlists and
passed all 24 items, so the pending row for it is removed.

``signoff`` on ``t10``
======================

The partition's pins follow its placement, and ``p12``'s differ from those of the views that
``t10`` was built on. ``t10`` was therefore judged with the partition of ``p11``, which has
``p10``'s placement and so the same pins (its own routed database still has 442 router
violations). ``signoff`` ran whole on ``t10``'s routed database before its ECO stage, from a
copy of the configuration whose files name that database (``-D group=p11``). Every check passed
except these:

.. list-table::
   :header-rows: 1

   * - Check
     - ``t8c`` (RTL before S4, S8 and S9)
     - ``t10``, before its ECO stage
   * - size
     - 47,271 cells
     - 48,939 cells, buffers and ties aside, against 48,000
   * - slack
     - setup -11.7 ps (25 endpoints), hold -14.0 ps (110)
     - setup -9.8 ps (8 endpoints, ``u_bank3/rx_applied_link[3]`` to ``result_out[4]``), hold
       -14.3 ps at FF (21, ``scan_in[5]`` to ``u_link_group1/scan_in[1]``)
   * - electrical
     - 59 pins over 320 ps, up to 764 ps
     - 66 pins over, up to 863 ps at ``lg2_tx_data[11]``'s port register
   * - routing
     - pass
     - pass
   * - drc
     - 120 M6 and 8 M7 wires of the crossing nets' double width
     - pass (271 of the die's 1,352 windows drawn)
   * - levels, record
     - fail
     - fail: no passing partition run has judged this GDS, and the run has no recorded row
   * - lvs, clocks, rtl, equiv, gatesim, ir, power, crossings, macros, bench, coverage, mutants
     - pass
     - pass

The crossing buffer that now stands level with its port did not help link group 2's slew: the
worst pins are again that group's port registers, and the worst is 100 ps worse. The wire from
the buffer beside link group 2 to its register on the east edge still crosses link group 3,
about 175 um of M6 or M7 with no room for a cell on the way. A repeater in the channel between
the partition rows, with the net routed through it, is the next thing to try.

After the run, each bank's credit and repair counts became thermometer codes (commit
``0780c0f``, proved equal to the old bank by ``make bank-equiv``). The top's synthesis of the
merged RTL on ``p12``'s views gives 51,112 cells, 47,587 of them neither buffers nor ties, and
``signoff``'s size check passes on it alone::

    PASS  size         2 of 2 items passed, 16 s
    figures: synth_cells=51112

The ECO stage on ``t10``, with ``p11``'s views, put in 58 slew buffers and 479 hold buffers and
routed 1,248 nets anew, from -9.8 ps of setup and -16.5 ps of hold to +20.6 ps and +10.0 ps by
the flow's estimate before routing. Its first detailed route stopped on a pin without access
(DRT-1231, a bank's credit-count flop), and the second was at 3,340 violations after its first
round when this record was written; no figure comes from it.

Run ``t11``: the recoded banks, fixed partition pins and FIRM crossing buffers
=============================================================================

``t11`` is the top on the RTL of commit ``0780c0f`` (the banks' thermometer counts) with the flow
of commit ``116c757``, built from synthesis on the partition views of ``p12``, whose pins ``p13``
and ``p14`` keep. Its tree was balanced to ``p13``'s clock insertion from the partition's pin
(230.1 ps; ``p12``: 248.1 ps), given on make's command line, since ``p13`` had reached its tree
stage when the top's did. Its GDS was merged again with ``p14``'s partition (``make top-gds``),
and ``signoff`` judged it with ``p14``'s views, from a copy of the configuration whose files
name ``t11``'s database and whose partition group is ``p14``.

In ``t10`` the crossing buffer of ``lg2_tx_data[11]``, set level with its port at y 75 um, was
found at y 20 um in the routed database: it was PLACED, and the placement's wire-length moves
cost nothing along that run. Its net then ran 218 um of M2 along the south edge (10.1 kohm in
``signoff``'s extraction, 863 ps of slew). In ``t11`` each crossing buffer is legalised on the
nearest free sites when it is set and made FIRM, and all 331 stayed where they were set (for
example ``lg2_tx_data_11_crossing`` at x 335.1 um, y 74.8 um).

The tree stage put the partition clock pins at 201.5 to 214.0 ps and the top's register taps at
424.7 to 443.8 ps after balancing, with 4,954 hold buffers. The global route had no overflow
after 2 min 40 s and its repair put in 1,606 hold buffers. The detailed route took 1 h 31 min on
7 threads: 25,332, 3,339, 2,662, 104, 1 and then no violations.

``signoff`` on the routed database, before any ECO stage:

.. list-table::
   :header-rows: 1

   * - Check
     - ``t10`` (partition of ``p11``)
     - ``t11`` (partition of ``p14``)
   * - size
     - 48,939 cells
     - pass
   * - slack
     - setup -9.8 ps (8 endpoints), hold -14.3 ps (21, scan inputs into a partition)
     - setup -18.8 ps (12 of 20,210 endpoints, ``link_failed[15]`` to a queue-manager update
       queue's clock-gate enable); hold -12.1 ps at FF (100 endpoints, bank 0's state RAM
       write data)
   * - electrical
     - 66 pins over 320 ps, up to 863 ps
     - 50 pins over at SS, up to 1,154 ps at ``lg2_tx_data[3]``'s port register
   * - drc
     - pass
     - pass (271 of the die's 1,352 windows drawn)
   * - levels, record
     - fail
     - fail: ``p14`` has no passing run, and the run has no recorded row
   * - lvs, routing, clocks, rtl, equiv, gatesim, ir, power, crossings, macros, bench, coverage,
       mutants, goals
     - pass
     - pass (26 checks in all)

The buffers held, but the nets did not take the upper layers. The global route's guide of
``lg2_tx_data_11_crossing_net`` holds 131 GCells on M2 and 44 on M3 and none above: from the
buffer in the channel between the partition columns it climbs that channel to the channel
between the partition rows and runs east along it to the east strip. Of the crossing nets' guides,
22 of link group 2's 136 and 27 of link group 1's 136 touch M6 or M7 at all; the others keep to
the channels on M2 and M3, where no repeater stands. A likely cause, not yet tested, is the rule that
gives these nets three times the width on M6 and M7, which makes those layers dearer for the
global router. The next step is to read the global router's M6 and M7 capacity over the partitions, and to take the
rule off or make the channels' lower layers dear for these nets, before another detailed route.

Flat timing and the clock across the hierarchy on ``t11`` with ``p14``
--------------------------------------------------------------------

``make flat-timing`` and ``make clock-tree-check`` ran on ``signoff``'s netlists and parasitics
of ``t11`` and ``p14`` (output in ``runs/own-checks-t11.txt``). Both fail:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``t11`` with ``p14``
   * - setup, func, SS
     - at least 0
     - -133.0 ps (TNS -769.5 ps): ``scan_in[13]`` into link group 3's first scan flop, whose top
       net from a BUFx24 takes 436 ps to the partition's pin
   * - hold, func and shift, FF
     - at least 0
     - -12.1 ps (TNS -259.3 ps) at bank 0's state RAM write data, as in ``signoff``
   * - ECO reserve, SS: queue-manager inputs, outputs, ``qm_gnt_ready``
     - at least 120 ps
     - 308.5 ps, 363.7 ps, 41.8 ps (``qm_gnt_ready``, the one input without a port register,
       misses)
   * - ECO reserve, SS: link group 3 inputs, outputs
     - at least 120 ps
     - 285.8 ps, 389.7 ps
   * - core_clk, every flop and SRAM
     - at most 595 ps, skew at most 100 ps
     - 507.8 ps at SS (skew 102.9 ps, misses); 332.7 ps at FF (skew 79.5 ps)
   * - partition clock pins from the top's pin
     - at most 270 ps
     - 208.9 to 222.4 ps at SS
   * - inside each partition, from its pin
     - at most 300 ps
     - 285.4 to 286.3 ps at SS, mean 228 ps; skew 82.3 ps at SS and 51.8 ps at FF against the
       specification's 50 ps

The partition's own skew (82.3 ps at SS here, 73.0 ps in ``signoff``'s figure for ``p14``) takes
most of the hierarchy's 100 ps; with the top's registers it comes to 102.9 ps.

Global route without the crossing rule (``t11b``, ``t11c``)
-----------------------------------------------------------

Two global routes ran side by side from ``t11``'s tree-stage database, without the repair that
follows the global route (``SKIP_INCREMENTAL_REPAIR=1``), ``t11c`` with the committed hook and
``t11b`` with a copy of it that leaves out the crossing rule. Guides that touch M6 or M7:

.. list-table::
   :header-rows: 1

   * - Crossing nets
     - ``t11c``, with the rule
     - ``t11b``, without it
   * - link group 2 (136)
     - 19
     - 114
   * - link group 1 (136)
     - 24
     - 108
   * - link group 0 (32)
     - 0
     - 6
   * - overflow, run time, wire length
     - none, 2 min 9 s, 753,717 um
     - none, 37 s, 699,959 um

M6 carries 11.6% of its capacity without the rule, against 8.5% with it, and M2 19.5% against
23.9%. The rule is taken out of the hook for the next top run. Its slew can only be judged after the
detailed route: the flow's estimate from each global route (read_guides, then
estimate_parasitics -global_routing) puts the D pins of the 272 ``lg*_tx_data`` port registers at
104.2 ps at worst without the rule and 90.6 ps with it, where ``signoff`` read up to 1,154 ps
on ``t11``'s routed nets.

Run ``t12``: crossing nets without their rule, SRAM clocks by unit, the ECO reserve in the flow
==============================================================================================

``t12`` is the top on the RTL of commit ``0780c0f`` with the flow of commit ``559434c``, built
from synthesis on ``p14``'s views (clock insertion 229.9 ps). Against ``t11`` it changes three
things: the crossing nets keep the default rule (commit ``290c02c``); the flow's constraints time
the queue-manager ports and link group 3's ports 120 ps tighter than their budgets, the ECO
reserve, and hold every pin to 320 ps of slew, the partition's pins among them; and an SRAM's
clock buffer hangs on a register leaf of its own unit. The last did not move bank 0's state RAM:
the nearest leaf of a bank 0 register is still on a north-band trunk
(``clknet_0_clock_trunk_north_band_westaa_registers_clock``), so that change has no effect on this
floorplan.

The tree stage put the partition clock pins at 199.3 to 212.1 ps and 4,399 hold buffers in
(``t11``: 4,954); the global route had no overflow and its repair put in 1,550 hold buffers
(18 min 54 s). The detailed route took 45 min on 7 threads (``t11``: 1 h 31 min): 22,678,
3,255, 2,388, 105, 6, 1, 1 and then no violations.

``signoff --only parasitics,slack,electrical`` on the routed database before the ECO stage
(``t12pre``, with ``p16``'s views; ``p15``'s gave the same figures)::

    fail slew/func/SS: 32 pins over; worst lg1_tx_data[7]$_DFF_P_/D 0.5678 ns (at most 0.32), lg1_tx_data[11]$_DFF_P_/D 0.5642 ns (at most 0.32)
    fail setup/func/SS: -0.015137 ns (at least 0), u_bank1/take_link[3]$_DFF_P_/QN to u_bank1/return_link[2]$_DFF_P_/D; 7 of 20210 endpoints miss, by 0.05083 ns in all
    fail hold/func/FF: -0.014372 ns (at least 0), u_regs/g_counter[13].value[19]$_SDFF_PP0_/QN to u_bank2/g_entry[2].link[1]$_DFF_P_/SI; 85 of 20206 endpoints miss, by 0.2967 ns in all

The crossing nets' slew fell from 50 pins up to 1,154 ps (``t11``) to 32 pins up to 568 ps.
The flow's extraction read the same -15.1 ps and -14.4 ps when the ECO stage opened the database.

``signoff`` whole on ``t12`` before its ECO stage, with ``p21``
---------------------------------------------------------------

``t12``'s routed database before its ECO stage was merged again with ``p21``'s partition GDS
(``make top-gds FLOW_VARIANT=t12pre RTX_GROUP_VARIANT=p21`` on a copy) and judged whole with
``p21``'s views::

    SIGNOFF FAIL t12pre (not signed off): 25 passed; failed: slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - ``t11`` with ``p14``
     - ``t12`` with ``p21``, before its ECO stage
   * - slack
     - setup -18.8 ps (12 endpoints); hold -12.1 ps at FF (100)
     - setup -15.1 ps (7 endpoints, ``u_bank1/take_link[3]`` to ``u_bank1/return_link[2]``);
       hold -14.4 ps at FF (85, scan paths into the banks)
   * - electrical
     - 50 pins over 320 ps, up to 1,154 ps
     - 32 pins over, up to 568 ps, all at link group 1's and 2's ``tx_data`` port registers
   * - clocks
     - pass
     - clock slew 67.8 ps at TT at 21 of 9,682 pins (limit 60), on one crossbar leaf
       (``u_xbar/xb_in_data[106]``); the top's ECO stage leaves its tree alone
   * - levels, record
     - fail
     - fail: ``p21`` misses setup by 4.4 ps, and no run is recorded
   * - size, DRC, LVS, routing, IR, power, RTL comparison, equivalence, gate simulation,
       crossings, goals and the rest
     - pass
     - pass (power 289.5 mW)

Flat timing on the same pair (``make flat-timing``, ``runs/own-checks-t12.txt``) reads the same
-15.1 ps and -14.4 ps: the scan input into link group 3 that read -133.0 ps on ``t11`` is met.
The ECO reserve holds on every port group at SS: queue-manager inputs 314.3 ps, outputs
354.2 ps, ``qm_gnt_ready`` 120.0 ps (``t11``: 41.8 ps), link group 3 inputs 316.1 ps and outputs
406.3 ps, all against 120 ps. The flow's constraints now time those ports with the reserve, so
``qm_gnt_ready`` stops exactly at it.

``make clock-tree-check`` on the same pair passes: ``core_clk`` reaches every flop and SRAM by
486.9 ps at SS with 94.2 ps of skew (``t11`` with ``p14``: 102.9 ps) and by 329.8 ps at FF with
74.6 ps; the partition clock pins sit 185.7 to 213.1 ps from the top's pin, and inside each copy
the spread is 67.4 ps at SS and 55.3 ps at FF, over the specification's 50 ps for the partition.

The ECO stage on ``t12``
------------------------

``make top-eco`` on ``t12`` (with ``p16``'s views, whose tree and ports ``p21`` shares) read
-15.1 ps and -14.4 ps on opening the database, as ``signoff`` did. Its first pass resized 52
slew drivers (37 nets were already driven by BUFx24 and could go no higher), put in 14 slew
buffers on 17 nets and 794 hold buffers (649 endpoints under its 10 ps margin), estimated
+10.1 ps and +10.0 ps, and routed 1,765 nets anew. Its first attempt also stopped on DPL-0033:
resized crossing buffers, FIRM where they were set, overlapped their neighbours, and the slew
step now legalises them (commit ``e58a5c9``). The detailed route then stopped four times on
DRT-1231, each on a pin of a net that the stage had not touched
(``u_xbar/g_deliver[2].u_delivery_queue/entry[4]`` SE, ``u_bank0/g_entry[13].word[10]`` SE,
then ``net11133`` and ``u_bank2/u_grant_queue/_026_``), after 3,575 and 838 violations in the
first attempt's two rounds; each stop starts the whole stage again, about 30 minutes. The fifth
attempt was stopped unfinished, so no figure comes from the stage. The closing notes
of ``signoff`` suggest destroying every wire and keeping the guides for such a route, which
took 20 minutes elsewhere; that is the next thing to try, ahead of another attempt like these.

Run ``t13``: the ECO stage with every signal net routed anew, long nets split, two leaves moved
==============================================================================================

``t13`` is the ECO stage on a copy of ``t12``'s routed database, with ``p21``'s partition
views, on the flow of commit ``8ed4259``. Three things changed from the stopped attempts, each
from a reading of ``t12``:

- Every signal net loses its wires and is routed anew from the guides that the database keeps
  (62,529 of 62,544 nets had them), the clock nets keeping theirs unless their pins changed.
  The DRT-1231 stops came at pins of nets that the stage had not touched, one new net each
  time.
- The slew misses were not a drive problem. ``lg1_tx_data_7_crossing_net`` runs from its
  BUFx12f at x = 336 um, in the gap between link groups 1 and 0, to its port register at
  x = 509 um, and its guides lay it 167 um along M2 in the 10 um channel between link groups 0
  and 3 (y = 132.2 to 132.8 um); a larger driver cannot mend that wire's delay, and
  ``repair_design`` judges wires by the estimate, which is short of that route. A two-pin net
  whose load reads over 290 ps, with its pins over 60 um apart, now gets a BUFx12f half way
  along its own guides, below M6 and outside every macro: 26 nets, among them eight of link
  group 1's ``tx_data`` crossings (placed at x = 417 to 426 um, y = 132.5 um, in that channel)
  and twelve repair buffers' wires along the north and south strips.
- The two register leaves that broke the clock slew limit stood 56.8 and 60.9 um from their
  sinks (``clkbuf_3_1__f_clock_trunk_column_channel_south_registers_clock``, 15 crossbar
  ``xb_in_data`` registers at 68 to 70 ps at SS; ``clkbuf_3_5__f_..._northba_registers_clock``,
  7 ``received_data`` registers). The stage moves a register leaf to its sinks' centre, and at
  the top now only leaves (``RTX_ECO_CLOCK_NETS``), since the gate nets of the bank trunk are
  balanced by the tree stage and read within the limit at TT.

The stage's lines::

    ECO timing, before the ECO:  worst slack max -15.1, tns max -56.8, worst slack min -14.4
    [INFO FLW-0956] clkbuf_3_5__f_clock_trunk_column_channel_northba_registers_clock moved 60.9 um to its 7 sinks' centre
    [INFO FLW-0956] clkbuf_3_1__f_clock_trunk_column_channel_south_registers_clock moved 56.8 um to its 15 sinks' centre
    [INFO FLW-0981] 26 long nets split by a buffer
    [INFO FLW-0966] 17 drivers resized for slew
    [INFO RSZ-0051] Resized 67 instances: 23 up, 0 up match, 0 down, 44 VT
    [INFO RSZ-0032] Inserted 794 hold buffers.
    ECO timing, after repair, before routing:  worst slack max 10.1, tns max 0.0, worst slack min 10.0
    [INFO FLW-0951] 1755 nets rerouted
    [INFO FLW-0978] 59576 further signal nets lose their wires and are routed anew from their guides
    [INFO DRT-0199]   Number of violations = 22395.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The route ran without a stop, to no violation after its sixth round; the stage took 71 minutes
from start to the routed database on 7 threads. ``signoff`` on it with ``p21``'s partition,
parasitics, slack, electrical and clocks (``runs/signoff/rtx_top_t13.txt``)::

    FAIL  electrical   11 of 13 items passed, 112 s
            fail slew/func/SS: 1 pins over; worst lg1_tx_data[9]$_DFF_P_/D 0.3259 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed, 112 s
            fail setup/func/SS: -0.001144 ns (at least 0), u_bank3/compute_index[0]$_DFF_P_/QN to u_bank3/g_entry[5].u_sum_gate/u_icg/ENA; 1 of 20210 endpoints miss, by 0.001144 ns in all
            fail hold/func/FF: -0.007839 ns (at least 0), u_bank1/cell_push_data[8]$_DFF_P_/QN to u_bank0/u_cell_queue/write_pointer[0]$_SDFFE_PN0P_/SI; 25 of 20206 endpoints miss, by 0.03958 ns in all
    PASS  clocks       16 of 16 items passed, 432 s

.. list-table::
   :header-rows: 1

   * - Class
     - ``t12`` before its ECO stage (``signoff``)
     - ``t13`` (``signoff``)
   * - Setup, SS
     - -15.1 ps, 7 endpoints
     - -1.1 ps, 1 endpoint
   * - Hold, FF
     - -14.4 ps, 85 endpoints
     - -7.8 ps, 25 endpoints
   * - Signal slew over 320 ps, SS
     - 32 pins, up to 568 ps
     - 1 pin, 325.9 ps
   * - Clock slew, TT
     - 67.8 ps at 21 pins
     - passes
   * - Router violations
     - 0
     - 0

The ECO's estimate before routing (+10.1 ps and +10.0 ps) was kind by 11 and 18 ps: every
signal net was routed anew, and its 794 hold buffers and 26 split buffers had no extracted
wires in the session.

Run ``t14``: a second ECO pass, with the partition of record
============================================================

``t14`` is a second pass of the ECO stage on a copy of ``t13``, now with the views of ``p23``,
the partition of record (flow of commit ``d7c1920``). It was first run with only the changed
nets routed anew (``TOP_ECO_REROUTE_ALL=0``), since it had little to do: it split two more long
nets (``lg1_tx_data_9_crossing_net``, 326 ps over 173 um, and the second half of an earlier
split), resized 19 cells, put in 265 hold buffers for 272 endpoints under its 10 ps margin and
routed 566 nets anew. The detailed route read 1,389 and 540 violations after its first two
rounds and stopped in the third on DRT-1231 at ``u_bank1/grant_push_data[18]$_DFF_P_/SI``, again
a pin of a net that the pass had not routed anew. That attempt was stopped, and the pass run
again with every signal net routed anew, as ``t13`` was. The same repair, then::

    [INFO FLW-0951] 566 nets rerouted
    [INFO FLW-0978] 61022 further signal nets lose their wires and are routed anew from their guides
    [INFO DRT-0199]   Number of violations = 22895.
    ...
    [INFO DRT-0199]   Number of violations = 0.

It routed clean after six rounds, 53 minutes from start to the routed database. ``signoff`` on
it with ``p23``'s partition, parasitics, slack, electrical and clocks::

    PASS  electrical   13 of 13 items passed, 101 s
    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  slack        36 of 36 items passed, 102 s
    PASS  clocks       16 of 16 items passed, 398 s
    figures: period_ns=1.111 setup_slack_ns=0.011918 hold_slack_ns=0.00604

.. list-table::
   :header-rows: 1

   * - Class
     - ``t12`` (``signoff``)
     - ``t13``
     - ``t14``
   * - Setup, SS
     - -15.1 ps, 7 endpoints
     - -1.1 ps, 1 endpoint
     - +11.9 ps
   * - Hold, FF
     - -14.4 ps, 85 endpoints
     - -7.8 ps, 25 endpoints
     - +6.0 ps
   * - Signal slew over 320 ps, SS
     - 32 pins, up to 568 ps
     - 1 pin, 325.9 ps
     - none
   * - Clock slew, TT
     - 67.8 ps at 21 pins
     - passes
     - passes

``make signoff`` now runs the top's ECO stage twice, as ``t14`` was built, and every pass routes
every signal net anew.
