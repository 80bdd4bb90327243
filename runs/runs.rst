====
Runs
====

Each row is one flow run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 33 ps setup uncertainty. Up to detailed placement it is the flow's report
with ideal clocks; from the clock tree on it is the flow's estimate with propagated clocks at the
stage named, and for a routed level `signoff`'s own timing where it has run. Hold is at the fast
corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells (synthesis)
     - Utilisation
   * - ``rtl0``
     - first RTL draft, before ``65d1739``
     - partition, 256 entries
     - detailed placement
     - -34.4
     - -172.4
     - not run
     - not run
     - not run
     - 29,730
     - 52%
   * - ``base-256``
     - ``65d1739``
     - partition, 256 entries
     - detailed placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 32,760
     - 53%
   * - ``w160``
     - ``65d1739`` with 160 entries
     - partition, 160 entries
     - global placement
     - not read
     - not read
     - not run
     - not run
     - not run
     - 29,791
     - 51%
   * - ``top-base``
     - ``5ef25aa``, partition views at 256 entries
     - top
     - detailed placement
     - -36.7
     - -265.5
     - not run
     - not run
     - not run
     - 31,136
     - 68%
   * - ``ci-8daced7``
     - ``8daced7``
     - partition, 160 entries
     - detailed placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 29,791
     - 51%

   * - ``base-160``
     - ``8daced7`` with the partition die recomputed for 160 entries
     - partition, 160 entries
     - detailed placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 29,791
     - 53.2%
   * - ``top-160``
     - as ``base-160``, with the top's port-register fence
     - top, on the ``base-160`` views
     - detailed placement
     - -30.3
     - -96.5
     - not run
     - not run
     - not run
     - 31,136
     - 66.3%
   * - ``cts-r1``
     - ``7e48eff`` with the first tree hooks
     - partition, 160 entries
     - global route, failed (overflow)
     - -8.5 (after the tree)
     - -30.5
     - +0.8
     - 112
     - not run
     - 29,791
     - 53.2%
   * - ``cts-r2``
     - as ``cts-r1``, tree balanced, hold margin 10 ps
     - partition, 160 entries
     - global route, failed (overflow)
     - not read
     - not read
     - not read
     - 123
     - not run
     - 29,791
     - 53.2%
   * - ``chan``
     - as ``cts-r2``, partial blockage over the RAM channels
     - partition, 160 entries
     - global route, stopped
     - not read
     - not read
     - not read
     - not finished
     - not run
     - 29,791
     - not read
   * - ``adj``
     - ``5a63a99``
     - partition, 160 entries
     - GDS, ``signoff`` run whole
     - -31.1 (``signoff``, 42 endpoints)
     - -421
     - +6.2
     - 0
     - 0 (router); ``drc`` passes
     - 29,783
     - 54.4%
   * - ``top-cts-r1``
     - ``7e48eff`` with the first tree hooks, on the ``adj`` views of the tree stage
     - top
     - clock tree, failed (DPL-0036)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 31,136
     - 66.3%
   * - ``top-route``
     - ``5a63a99``, on the ``adj`` views of the tree stage
     - top
     - GDS, first whole ``signoff``
     - -190.2 (``signoff``); -175 at global route
     - -13,150 (``signoff``)
     - -13.6 at FF, 45 endpoints (``signoff``)
     - 0
     - 0 router violations; ``signoff`` in ``runs/signoff/rtx_top.txt``
     - not read (same RTL as ``top-160``)
     - not read
   * - ``adj-eco``
     - ``adj``, with the ECO stage of this table's commit (three passes, ``runs/partition-eco.rst``)
     - partition
     - GDS, whole ``signoff``
     - see ``runs/signoff/rtx_link_group.txt``
     - see there
     - see there
     - 0
     - 0 router violations
     - 29,783
     - see there

   * - ``p1``
     - ``c23558c`` without its router setting (0.15 on M2 and M4)
     - partition, reviewed RTL
     - global route, failed
     - +0.9 at the tree stage
     - 0.0 at the tree stage
     - +7.4 at the tree stage
     - 11
     - not run
     - 30,835
     - 55%
   * - ``p1-blk``
     - ``p1`` with the strips beside the RAM rows blocked (not committed)
     - partition
     - global route, stopped
     - -0.4 at the tree stage
     - -0.5 at the tree stage
     - -1.5 at the tree stage
     - 2,764 edges after 15 rounds
     - not run
     - 30,835
     - 55%
   * - ``p1-grt10``
     - ``51e5e12``, on the placement and tree of ``p1``
     - partition
     - detailed routing
     - +0.0 at global route, after repair from -194.3
     - 0.0 at global route
     - not repaired at global route
     - 0
     - 286 after the 8th round; stopped when the machine was shut down
     - 30,835
     - 55%
   * - ``t4``
     - ``27267e2``, on the partition's placed views
     - top, reviewed RTL, six core scan chains
     - tree stage, stopped
     - not read
     - not read
     - not read
     - not run
     - not run
     - 40,421
     - 67%
   * - ``t5``
     - ``067f7dc``, on the partition's tree-stage views of ``p1``
     - top, reviewed RTL
     - detailed routing
     - -2.5 at the tree stage; -39.2 at global route, after repair from -279.8
     - -12.5 at the tree stage
     - -2.7 at the tree stage; +10.0 after global route
     - 0 (21 trunk nets without their spacing rule)
     - stopped in the first round when the machine was shut down
     - 40,421
     - 67%
   * - ``p2``
     - ``7d667b8``, from a clean build
     - partition, reviewed RTL
     - detailed routing, then the ECO stage
     - -11.3 at global route, after repair from -194.3; +20.1 estimated after the ECO's repair
     - 0.0 at global route
     - +10.0 estimated after the ECO's repair (390 hold buffers)
     - 0
     - first route 93 after round 16 and 252 after round 40, stopped; route ended after round 17
       with 267
     - 30,835
     - 55%
   * - ``t6``
     - ``7d667b8``, on the tree-stage views of ``p2``
     - top, RTL before the return repair
     - detailed routing, then the ECO stage
     - -83.1 at global route, after repair from -1,867; +4.5 routed (flow's extraction); +20.1
       estimated after the ECO's repair
     - 0.0 routed
     - -16.4 routed (FF, TNS -293.1); +10.0 estimated after the ECO's repair
     - 0 (22 trunk nets without their spacing rule)
     - 0 after 7 rounds; 30 slew misses at SS before the ECO stage
     - 40,422
     - 67%
   * - ``t7``
     - ``75dca11``, RTL of the return repair's first version, on the tree-stage views of ``p2``
     - top
     - global placement, stopped
     - -594 at synthesis (1,494 endpoints); -535.5 after the floorplan's 5,000 repair passes
     - -458,500 at synthesis
     - not run
     - not run
     - not run
     - 62,761
     - not read
   * - ``t8``
     - ``d1c0cac``, the return repair's final RTL, on the tree-stage views of ``p2``
     - top
     - global route, stopped
     - -37.2 at the tree stage (flow's estimate)
     - -14,118 at the tree stage
     - repaired at the tree stage (5,040 hold buffers)
     - still overflowing after 1 h 25 min: 488 rounds against overflow and the trunk's spacing
       rule dropped on 43 nets. The clock layer range (M6 and M7 for every clock net) was the
       cause, found by ``t8a`` to ``t8c``
     - not run
     - 50,856
     - 68%
   * - ``t8a``, ``t8b``
     - ``t8``'s tree-stage database; ``t8a`` without the crossing nets' wider rule, ``t8b`` with
       the east strip kept free on the upright layers only
     - top
     - global route, stopped after 20 minutes
     - not reached
     - not reached
     - not reached
     - both still in their rounds against overflow
     - not run
     - 50,856
     - 68%
   * - ``t8c``
     - ``t8``'s tree-stage database, clock nets on M4 to M7 (``f0417e5``)
     - top
     - GDS; ``signoff`` whole
     - +0.15 at global route (from -85.8); -7.1 routed (flow's extraction); -11.7 by
       ``signoff`` (SS), on ``qm_gnt_ready``
     - -46.4 routed (flow's extraction)
     - -1.0 routed (flow's extraction); -14.0 by ``signoff`` (FF, 110 endpoints)
     - 0, in 7 min 47 s (one trunk net without its spacing rule)
     - 0 after 5 rounds, 1 h 36 min on 7 threads; 59 slew misses at SS by ``signoff``
     - 50,856
     - 68%
   * - ``p3``
     - ``p2``'s routed database, the ECO stage of ``0751e60``
     - partition
     - the ECO stage's detailed route, stopped
     - +20.4 estimated after the ECO's repair
     - 0.0 estimated
     - +10.0 estimated
     - 0
     - stopped on DRT-1231 at 2,210; with the pin's net routed anew, 1,513 after nine rounds and
       falling by about 1% a round, stopped
     - 30,835
     - 55%
   * - ``p2``, ``signoff``
     - ``p2``'s routed database (267 router violations), testbench of ``a151c86``
     - partition
     - ``signoff`` whole: ``SIGNOFF FAIL``
     - -45.1 (SS, 223 endpoints)
     - -2,665
     - -19.8 (FF, 19 endpoints)
     - 0
     - routing, drc and lvs fail in the spot, and on 19 wires of the clock trunk's double width
     - 30,835
     - 55%
   * - ``p4``, ``t8g``
     - ``p2``'s placement and ``t8``'s tree-stage database, with three times the minimum width
       in the trunk's and the crossing nets' rules (``90a5c3f``)
     - partition, top
     - global route, stopped
     - not read
     - not read
     - not read
     - 0 in both, in 1 min 8 s and 10 min 35 s; the partition's tree at 253.1 ps
     - not run
     - 30,835; 50,856
     - 55%; 68%

   * - ``p5``
     - ``p4``'s placement, every tx sequencer cell padded by a site each side in detailed
       placement (experiment, hook on make's command line)
     - partition
     - detailed routing, GDS
     - not read
     - not read
     - not read
     - 0
     - 88 after round 16, 76 of them in the spot
     - 30,835
     - 55%
   * - ``t8e``
     - ``t8c``'s routed database, the ECO stage of ``0751e60``
     - top
     - the ECO stage to GDS; ``signoff``'s slack and electrical checks
     - +20.4 estimated after the ECO's repair; -3.9 by ``signoff`` (SS, one endpoint)
     - -3.9 by ``signoff``
     - +10.0 estimated (159 hold buffers); -10.0 by ``signoff`` (FF, 71 endpoints)
     - 0
     - 3,210 after the first round, 0 after the sixth; 5 slew misses at SS by ``signoff``, up to 643 ps
     - 50,856
     - 68%

   * - ``p10``
     - ``e593902`` with single-cut grid stacks and every leaf touching an SRAM split (working
       tree, not committed)
     - partition
     - global route, failed
     - not read
     - not read
     - 1,936 hold buffers at the tree stage
     - 54 edges over by one track, x 95 to 103 um
     - not run
     - 31,412 (``signoff``'s count)
     - not read
   * - ``p10b``, ``p10c``
     - ``p10``'s placement with the committed tree script; the committed flow of ``e593902`` from
       the floorplan on
     - partition
     - global route
     - not read
     - not read
     - 1,790 and 1,531 hold buffers at the tree stage
     - ``p10b`` overflowed (stopped); ``p10c`` 0
     - not run
     - 31,412 (``signoff``'s count)
     - not read
   * - ``p11``
     - ``p10``'s placement, the leaf split narrowed to SRAMs that divide a leaf, M4 at 0.05 in the
       global route
     - partition
     - detailed routing, GDS; ``signoff``'s slack, clocks and electrical checks
     - -255.8 after the global route's repair; -54.9 by ``signoff``
     - not read
     - -14.0 by ``signoff`` (FF, 20 endpoints)
     - 0
     - 442 after round 16, in the band beside the inner RAMs; clocks pass
     - 31,412 (``signoff``'s count)
     - not read
   * - ``p12``
     - ``638f646``: ``p11``'s flow with M4 at 0.10 and a soft blockage in the band beside each
       pair's inner RAM; its ECO stage; ``signoff`` whole
     - partition
     - detailed routing, ECO stage, GDS
     - -6.0 after the global route's repair; -147.7 by ``signoff`` after the ECO stage
     - -14,430 by ``signoff``
     - -22.4 by ``signoff`` (FF, 145 endpoints), 880 hold buffers in the ECO stage
     - 0
     - 13 after round 16, one after the ECO stage; 107 routing-rule misses by ``signoff``, all
       but one on the trunk's wide nets; drc and lvs pass
     - 31,412 (``signoff``'s count)
     - 56% routed (4,530 um2 of cells and 4,213 um2 of SRAMs over 15,564 um2)
   * - ``t10``
     - ``c1a1681`` (RTL of ``b13bd8f``), on ``p10``'s tree-stage views; finished on ``p11``
     - top
     - detailed routing, GDS, ECO stage
     - +0.01 after the global route's repair; -9.8 by ``signoff`` before the ECO stage
     - -52.8 by ``signoff``
     - -14.3 by ``signoff`` (FF, 21 endpoints)
     - 0 with the east strip at 0.5 (the first route, at 0.8, did not converge)
     - 26,206 after the first round, 0 after the fifth; 66 slew misses by ``signoff``, up to
       863 ps
     - 48,939 (52,621 with buffers and ties)
     - not read
   * - ``p13``
     - ``116c757``: ``p12``'s flow with fixed pins, lift buffers, the trunk rule at 0.072 um
       spacing and 30 ps of hold margin after the tree; ECO stage with setup by sizing only
       (``91c0461``); ``signoff`` whole
     - partition
     - detailed routing, ECO stage, GDS, views
     - -4.5 after the global route's repair; -32.9 routed (flow); -35.5 by ``signoff`` after the
       ECO stage
     - -319 by ``signoff``
     - +27.1 by ``signoff`` (FF); 5,824 hold buffers after the tree, 394 in the ECO stage
     - 0
     - 12 after round 16 (``Rect Only`` on the trunk), none after the ECO stage; 157 routing-rule
       misses by ``signoff``, all on clock nets; two M4.AUX.3 markers in ``signoff``'s drc
     - 31,412 (``signoff``'s count)
     - not read
   * - ``p14``
     - ``91c0461``: ``p13``'s placement; trunk nets at the minimum width with double spacing,
       gate leaves of 16, ECO stage with setup by sizing only; ``signoff`` whole
     - partition
     - detailed routing, ECO stage, GDS, views
     - -6.0 after the global route's repair; -7.1 routed (flow); -37.4 by ``signoff`` after the
       ECO stage
     - -103.6 by ``signoff``
     - +14.7 by ``signoff`` (FF); 5,909 hold buffers after the tree, 290 in the ECO stage
     - 0
     - one short after round 16, none after the ECO stage; ``signoff``'s routing, drc and lvs
       pass; 18 slew misses, up to 432 ps
     - 31,412 (``signoff``'s count)
     - not read
   * - ``t11``
     - ``116c757`` (RTL of ``0780c0f``), on ``p12``'s views with ``p13``'s clock insertion;
       judged with ``p14``'s partition and views
     - top
     - detailed routing, GDS
     - -175.9 after the global route's repair (flow, at a partition's scan input); -18.8 by
       ``signoff``
     - -74.2 by ``signoff``
     - -12.1 by ``signoff`` (FF, 100 endpoints); 4,954 hold buffers after the tree, 1,606 at the
       global route
     - 0 in 2 min 40 s
     - 25,332 after the first round, 0 after the sixth; ``signoff``'s drc, lvs and routing pass;
       50 slew misses, up to 1,154 ps
     - 47,587 (51,112 with buffers and ties)
     - not read
   * - ``t11b``, ``t11c``
     - ``t11``'s tree-stage database; global route alone, ``t11b`` without the crossing nets'
       rule, ``t11c`` with it (``290c02c`` takes the rule out)
     - top
     - global route
     - not read
     - not read
     - not read
     - 0 in both (37 s and 2 min 9 s)
     - crossing nets on M6 or M7: 114 and 108 of link groups 2 and 1 without the rule, 19 and
       24 with it
     - as ``t11``
     - not read
   * - ``p15``
     - ``559434c``: ``p14``'s placement; clock gates with more than four leaves cloned; ECO stage
       with no buffer removal and slew drivers resized in its second pass
     - partition
     - detailed routing, ECO stage, GDS, views
     - -15.0 after the global route's repair; -30.8 routed by ``signoff`` (``p15r``, 48
       endpoints); -21.0 by ``signoff`` after the ECO stage (21 endpoints)
     - -340.4 routed, -138.8 after the ECO stage, ``signoff``
     - -10.2 routed (6 endpoints), +17.8 after the ECO stage, ``signoff``; 3,079 hold buffers
       after the tree, 476 in the ECO stage
     - 0
     - none after the detailed route; 114 slew misses routed, 1 after the ECO stage (350 ps);
       routing, drc and lvs not run
     - 31,412 (``signoff``'s count)
     - not read
   * - ``p16``
     - ``6705f36``: ``p15``'s routed database; ECO stage with its own 10 ps hold margin, slew
       drivers resized first; ``signoff`` whole
     - partition
     - ECO stage, GDS, views
     - -13.5 by ``signoff`` (9 endpoints)
     - -44.5 by ``signoff``
     - +8.6 by ``signoff``; 42 hold buffers in the ECO stage
     - 0
     - none; ``signoff``'s electrical, routing, drc and lvs pass
     - 31,412 (``signoff``'s count)
     - not read
   * - ``p17``
     - ``55b5355``: one more sizing pass on ``p16``
     - partition
     - ECO sizing pass, GDS
     - -20.3 by ``signoff`` (7 endpoints)
     - -37.9 by ``signoff``
     - +8.3 by ``signoff``
     - 0
     - none
     - 31,412
     - not read
   * - ``p18``
     - ``e58a5c9``: ``p15``'s placement, spine 0 split after the lifts
     - partition
     - stopped in detailed routing
     - -25.6 after the global route's repair
     - not read
     - not read
     - 0
     - not read
     - 31,412
     - not read
   * - ``p19``
     - ``dafa2d2``: sizing pass on ``p16`` with register-leaf sizing (one leaf, BUFx12 to BUFx4)
     - partition
     - ECO sizing pass, GDS, views
     - -9.2 by ``signoff`` (7 endpoints)
     - -26.7 by ``signoff``
     - +8.3 by ``signoff``
     - 0
     - none
     - 31,412
     - not read
   * - ``p20``
     - ``d6a1ecd``: sizing pass at 40 ps of margin on ``p19``
     - partition
     - stopped at the ECO's global route (GRT-0116)
     - +12.3 estimated before routing
     - not read
     - not read
     - congestion after 448 nets were routed anew
     - not read
     - 31,412
     - not read
   * - ``p21``
     - ``b11673f``: as ``p20``, Vt swaps keep their wires, the incremental global route may end
       over capacity; ``signoff`` whole
     - partition
     - ECO sizing pass, GDS, views
     - -4.4 by ``signoff`` (5 endpoints)
     - -13.6 by ``signoff``
     - +8.2 by ``signoff``
     - 0
     - 2,095 after the first round, none after the last; ``signoff``'s electrical, routing, drc
       and lvs pass
     - 31,412 (``signoff``'s count)
     - not read
   * - ``p22``
     - ``b11673f``: one more 40 ps pass on ``p21``
     - partition
     - ECO sizing pass, GDS
     - -4.8 by ``signoff`` (4 endpoints)
     - -10.3 by ``signoff``
     - +8.3 by ``signoff``
     - 0
     - none
     - 31,412
     - not read
   * - ``p23``
     - ``8ed4259``: one pass on ``p21``, a delay buffer at each capture register of the five
       misses, then sizing at 20 ps; ``signoff`` whole with ``--record``, ``SIGNOFF PASS``
     - partition
     - ECO pass, GDS, views
     - +1.0 by ``signoff`` (0 endpoints)
     - 0
     - +8.2 by ``signoff``
     - 0
     - 137 after the first round, none after the third; ``signoff``'s electrical, routing, drc
       and lvs pass
     - 31,412
     - not read
   * - ``t12``
     - ``559434c`` (RTL of ``0780c0f``), from synthesis on ``p14``'s views; crossing nets without
       their rule, ECO reserve in the flow's constraints; judged before its ECO stage with
       ``p21``'s partition and views (``t12pre``)
     - top
     - detailed routing, GDS; ECO stage
     - -1.8 after the global route's repair (flow); -15.1 routed by ``signoff``
     - -56.8 by the flow's extraction
     - -14.4 routed by ``signoff`` (FF, 85 endpoints); 4,399 hold buffers after the tree, 1,550
       at the global route
     - 0
     - 22,678 after the first round, 0 after the eighth (45 min); 32 slew misses routed, up to
       568 ps
     - 47,587 (51,112 with buffers and ties)
     - not read
   * - ``t13``
     - ``8ed4259``: the ECO stage on ``t12`` with every signal net routed anew from its guides,
       26 long two-pin nets split, two register leaves moved; ``p21``'s views
     - top
     - ECO stage, GDS
     - -1.1 by ``signoff`` (1 endpoint)
     - -1.1 by ``signoff``
     - -7.8 by ``signoff`` (FF, 25 endpoints); 794 hold buffers
     - 0
     - 22,395 after the first round, 0 after the sixth; 1 slew miss, 325.9 ps
     - 47,587
     - not read
   * - ``t14``
     - ``d7c1920``: a second ECO pass on ``t13`` with ``p23``'s views; the incremental route
       stopped on DRT-1231, and the pass was run again with every signal net routed anew
     - top
     - ECO stage, GDS
     - +11.9 by ``signoff``
     - 0
     - +6.0 by ``signoff`` (FF); 265 more hold buffers
     - 0
     - 22,895 after the first round, 0 after the sixth; no slew miss
     - 47,587
     - not read
   * - ``e1``
     - ``0dd6287``: the ECO revision on a copy of ``t14``, link group 3's pins moved to the south
       band, every signal net routed anew
     - top, ECO revision
     - GDS
     - +13.3 by ``signoff``; flat timing -27.4 on ``scan_in[13]`` in ``eco_func``
     - -50.4 flat
     - +6.1 by ``signoff`` (FF)
     - 0
     - 0 at the end of the route; ``frozen`` fails on one pin's order
     - 47,587
     - not read
   * - ``e2``
     - ``c7ae0b4``: core scan ports in the reach, 12 drivers of partition inputs resized and
       12 long ways split by a buffer
     - top, ECO revision
     - GDS
     - +8.6 by ``signoff`` (``SIGNOFF PASS``); flat timing -17.5 on ``scan_in[15]`` in
       ``eco_func``
     - -17.5 flat
     - +7.3 by ``signoff`` (FF)
     - 0
     - 0 at the end of the route
     - 47,587
     - not read
   * - ``r1``
     - ``27ee77e``: ``make signoff`` on a fresh clone, the partition's steps (flow, ECO stage and
       three passes, views); the top's flow to GDS then passed as a step, and the run was stopped
       in the top's first ECO pass
     - partition
     - ECO passes, GDS
     - -4.7 by ``signoff`` (9 endpoints); +21.9 by the last pass's own estimate before its route
     - -23.1 by ``signoff``
     - +7.7 by ``signoff`` (FF)
     - 0
     - 0; DRC and LVS pass
     - 31,412
     - not read
   * - ``t15``
     - the commit that widens ``scan_in`` and ``scan_out`` to 26 bits: nine ``core_clk`` chains
       at the top, on ``r2``'s placed partition views
     - top
     - detailed placement
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
     - not read
   * - ``r2``
     - ``8367de8`` to ``75d114a``: ``make signoff`` on a fresh clone, the partition's steps with
       one more pass of delay buffers at capture registers (``group-eco-skew-40``)
     - partition
     - ECO passes, GDS
     - -0.4 by ``signoff``'s timing (1 endpoint); +40.1 by the pass's own estimate before its
       route
     - -0.4 by the flow's extraction
     - +7.7 by ``signoff`` (FF)
     - 0
     - not read
     - 31,412
     - not read
   * - ``r2``
     - ``75d114a``: one more such pass (``group-eco-skew-40-2``)
     - partition
     - ECO passes, GDS
     - -14.8 by ``signoff`` (44 endpoints; 27 other checks pass); +41.0 by the pass's own
       estimate before its route
     - -305.6 by the flow's extraction
     - +7.5 by ``signoff`` (FF)
     - 0
     - 0; DRC and LVS pass
     - 31,412
     - not read
   * - ``r2``
     - ``e7c5b59``: two passes of delay buffers at capture registers alone
       (``group-eco-skew-0``, ``group-eco-skew-0-2``; 51 and 1 registers clocked later)
     - partition
     - ECO passes, GDS
     - +1.1 by ``signoff`` (``SIGNOFF PASS``, 28 checks); 0.0 and then +1.1 by the passes'
       own estimates before their routes
     - 0.0 by the flow's extraction
     - +7.5 by ``signoff`` (FF)
     - 0
     - 0; DRC and LVS pass
     - 31,412
     - not read
   * - ``r2``
     - ``d6dd532``: the top's flow from synthesis on the partition of ``r2`` (nine ``core_clk``
       scan chains), then two ECO passes (``top-eco``, ``top-eco-2``), every signal net routed
       anew in each
     - top
     - ECO passes, GDS
     - +0.9 by ``signoff`` (28 checks pass, ``record`` fails on wire length); -13.2 after the
       flow and -7.0 after the first pass, by the flow's extraction
     - 0.0 by ``signoff``
     - +9.7 by ``signoff`` (FF)
     - 0 (10.2% of the global route's resources)
     - 0; DRC and LVS pass
     - 51,114 (the top's own, partition a black box)
     - not read
   * - ``r2``
     - ``d6dd532``: the ECO revision on ``r2``'s routed top (``eco-flow``), pins of link group 3
       moved, every signal net routed anew
     - top, ECO revision
     - GDS
     - -2.1 by ``signoff`` in ``eco_func`` (1 endpoint, the base's worst path)
     - -2.1 by ``signoff``
     - +9.2 by ``signoff`` (FF)
     - 0
     - 0; DRC and LVS pass
     - 51,114
     - not read
   * - ``push1``
     - ``ed17dd8`` (trial branch): the partition with an input stage in front of its crossbar
       queue
     - partition
     - detailed route; the ECO stage's first pass stopped by hand in its route
     - -21.0 by the flow's extraction, routed before the ECO stage (-4.1 at global route)
     - -249.7
     - +39.7 at SS; FF not read
     - 0
     - not read
     - 31,553
     - not read
   * - ``p30``
     - ``ffec562``: the partition through global placement with its pins free inside the regions
       of ``group_pins.tcl``, for the four ``xb_out_credit`` pins; ``pins.tcl`` is written from it
     - partition
     - global placement
     - not read
     - not read
     - not run
     - not run
     - not run
     - 31,054
     - not read
   * - ``r3``
     - ``50c0149`` to ``67ed479``: ``make signoff`` on a fresh clone, on the RTL of the crossbar
       on credits (record: Clean-checkout runs of ``make signoff``)
     - partition
     - routed, the ECO stage's two passes, a sizing pass and a Vt pass; signed off after the
       sizing pass
     - -0.7 by ``signoff`` after the sizing pass (one endpoint); +13.4 after the Vt pass by the
       ECO script's timing; -21.9 routed before the ECO stage; +1.4 after placement, +0.6 after
       the tree's repair, -20.8 after global route's repair (the flow's estimates)
     - -0.7 after the sizing pass; -184.3 at global route
     - +11.4 by ``signoff`` (FF); 6,103 hold buffers at the tree
     - 0
     - 0 after each ECO pass (31 after the flow's route)
     - 31,054
     - 55% after placement
   * - ``r3``
     - ``67ed479``: ``make signoff``'s top flow (``top-flow``, 6,180 s) on the views of ``r3``'s
       partition after its Vt pass
     - top
     - routed; the first ECO pass was running when this row was written
     - -18.2 routed, by the ECO script's timing (before its first pass); -14.4 after the tree's
       repair (a queue-manager update-queue clock gate's enable)
     - -39.7 routed
     - -13.1 routed (FF); 4,301 hold buffers at the tree, 1,618 at global route
     - 0
     - 0 after the flow's detailed route
     - 50,897
     - 68% of the core less macros after placement
   * - ``r4``
     - ``2dfba19``: ``make signoff`` on a fresh clone, on the RTL of ``4b4b413`` (record: Clean-checkout
       runs of ``make signoff``)
     - partition
     - routed by the flow and by the ECO stage's first pass; stopped in the second pass
     - -547.4 after the ECO stage's first pass (timing session of the flow's extraction, a
       credit-timer path behind a 577 ps slew); -67.3 routed before it, by the ECO script's
       timing; -23.9 after global route's repair (the flow's estimate)
     - -17,932 after the first pass
     - +14.6 after the first pass (FF, the ECO script's timing)
     - 0 (M2 35.4%, M4 20.4% used)
     - 182 after the flow's 16 rounds, 180 of them at the foot of u_meta_ram1's pin edge; 60
       after the first ECO pass's 40 rounds
     - 31,264
     - not read
   * - ``r5``
     - ``dfb80fe``: ``make signoff`` on a fresh clone, with the band under the east meta RAMs' pin
       edge kept free of logic (record: Clean-checkout runs of ``make signoff``)
     - partition
     - routed by the flow and three ECO passes; stopped in the Vt pass
     - -53.4 after the sizing pass (``signoff``, 23 of 9,770 endpoints, the crossbar queue's
       entry clock-gate enables); -25.2 routed before the ECO stage (the ECO script's timing);
       -10.8 after global route's repair (the flow's estimate)
     - -627.8 after the sizing pass (the ECO script's timing)
     - +13.2 after the sizing pass (``signoff``)
     - 0 (M2 34.9%, M4 20.0% used)
     - 98 after the flow's 16 rounds, 95 below u_meta_ram1's south-east corner; 4 after the
       sizing pass, at the same corner
     - 31,256
     - not read
   * - ``r6try``
     - ``0c87bf1`` with the band kept free of logic under the whole of u_meta_ram1 and 2.7 um
       beyond it: the partition's flow alone in a scratch build, 6 threads
     - partition
     - detailed route
     - -43.0 routed (timing session of the flow's extraction); -16.2 after global route's
       repair (the flow's estimate)
     - -753.1 routed
     - not read
     - 0 (M2 35.5%, M4 20.2% used)
     - 3 after 16 rounds
     - 31,256
     - not read
   * - ``r6``
     - ``85a3b13``: ``make signoff`` on a fresh clone, with the band kept free of logic under the
       whole of u_meta_ram1 and 2.7 um beyond it (record: Clean-checkout runs of ``make
       signoff``)
     - partition
     - routed by the flow; the ECO stage's first pass was running when the machine that held
       the build was replaced, and the build was lost
     - -43.0 routed, by the ECO script's timing before its first pass; +20.1 estimated after
       that pass's repair; -16.2 after global route's repair (the flow's estimate)
     - -602.7 routed
     - +17.8 routed (FF, the ECO script's timing)
     - 0 (M2 35.5%, M4 20.2% used)
     - 3 after the flow's 16 rounds, at u_cell_ram1's east pins
     - 31,256
     - not read
   * - ``r7``
     - ``9836247``: ``make signoff`` on a fresh clone, resumed at ``f1a6e9a`` and ``0732c4c``
       (record: Clean-checkout runs of ``make signoff``)
     - partition
     - routed by the flow, four ECO passes and the SLVT step; ``SIGNOFF OPEN`` by a whole run
       with ``--record`` (``rtl`` on its ``tool:`` row)
     - +17.4 after the SLVT step (``signoff``); -18.3 after the Vt pass (``signoff``, 9 of 9,768
       endpoints); -18.5 after the sizing pass at 60 ps, -49.9 after the second pass, -101.2
       after the first, -43.0 routed before the ECO stage (the ECO script's timing); -16.2 after
       global route's repair (the flow's estimate)
     - 0 after the SLVT step; -113.6 after the Vt pass (``signoff``)
     - +13.3 after the SLVT step (FF, ``signoff``)
     - 0 (M2 35.5%, M4 20.2% used)
     - 3 after the flow's 16 rounds; 0 after each of the last four routes
     - 31,256
     - not read
   * - ``r7``
     - as above, the top's flow on the views of ``r7``'s routed partition before its ECO stage,
       its ECO passes on the partition's final views
     - top
     - routed by the flow and the first ECO pass, each clean after 7 rounds, and by the second
       ECO pass, clean after 4 rounds; the build was lost with its machine before the top's
       sign-off
     - +2.8 after the first ECO pass, -16.0 routed before it (the ECO script's timing); +0.0
       after global route's repair (the flow's estimate)
     - 0.0 after the first ECO pass, -73.9 before it
     - -1.0 after the first ECO pass, -11.3 before it (FF, the ECO script's timing)
     - 0 (M2 18.4%, M3 17.6% used)
     - 0
     - not read
     - not read
   * - ``r8``
     - ``45fe755``: ``make signoff`` on a fresh clone, the whole chain in one run (record:
       Clean-checkout runs of ``make signoff``)
     - partition
     - routed by the flow, four ECO passes and the SLVT step, each as in ``r7``; ``SIGNOFF
       OPEN``, ``record`` passing against ``r7``'s figures (``rtl`` on its ``tool:`` row)
     - +17.4 after the SLVT step (``signoff``); -18.7 after the Vt pass and each earlier pass as in
       ``r7`` (the ECO script's timing)
     - 0 after the SLVT step
     - +13.3 after the SLVT step (FF, ``signoff``)
     - 0 (M2 35.5%, M4 20.2% used)
     - 3 after the flow's 16 rounds; 0 after each of the last four routes
     - 31,256
     - not read
   * - ``r8``
     - as above, the top's flow on the views of ``r8``'s routed partition before its ECO stage
     - top
     - routed by the flow and the first ECO pass, each clean after 7 rounds, as in ``r7``; the
       second ECO pass routing
     - +2.8 after the first ECO pass, -16.0 routed before it (the ECO script's timing)
     - 0.0 after the first ECO pass, -73.9 before it
     - -1.0 after the first ECO pass, -11.3 before it (FF, the ECO script's timing); 1,572 hold
       buffers at global route
     - 0 (M2 18.4%, M3 17.6% used)
     - 0
     - not read
     - not read
   * - ``r7slvt``
     - ``9836247`` with SLVT named in the partition's configuration: the partition's flow alone in
       a scratch build, 7 threads
     - partition
     - detailed route, stopped after 12 rounds
     - -5.8 after global route's repair (the flow's estimate)
     - not read
     - not read
     - 0 (M2 35.0%, M4 20.2% used)
     - 37 after 12 rounds
     - 31,248, 29.7% of them SLVT
     - not read
   * - ``t16``
     - ``2ebbc31`` (the top's RTL as at ``de1d0e2``): the top alone in a scratch build, on views
       of ``r3``'s routed partition before its ECO stage, to judge the top on the new RTL before
       ``r3`` reaches it
     - top
     - global route (``make top-grt``)
     - +0.1 after placement; -11.1 after the tree's repair (a queue-manager update-queue clock
       gate's enable); +0.02 after global route's setup repair, before its hold repair (the
       flow's estimates)
     - -37.7 after the tree's repair
     - 4,169 hold buffers at the tree and 1,287 at global route, to +10 ps by the flow's
       estimate
     - 0 (largest use M2 19.6%)
     - not routed
     - 50,897
     - 68% of the core less macros after placement

Records:

* `Partition, first placements <partition-placement.rst>`_
* `Window size against the planned cell count <window-size.rst>`_
* `Top, first placement <top-placement.rst>`_
* `CI flow lane order <ci-flow-order.rst>`_
* `Partition, clock and routing <partition-route.rst>`_
* `Top, clock tree and routing <top-clock.rst>`_
* `Scan shift and reset X-check on the placed design <own-scan-reset.rst>`_
* `Own timing checks, placed stand-ins <own-timing-checks.rst>`_
* `Partition, routed ECO <partition-eco.rst>`_
* `Top, routing and GDS <top-route.rst>`_
* `Partition closure on the reviewed RTL <partition-closure.rst>`_
* `Top closure on the reviewed RTL <top-closure.rst>`_
* `CI, bench compile time <ci-bench-compile.rst>`_
* `ECO revision runs <eco-revision.rst>`_
* `RTL repair: register writes, the sweep, the crossbar <rtl-repair.rst>`_
* `Top scan chains no longer than a partition's <scan-chains.rst>`_
* `Clean-checkout runs of make signoff <clean-rebuild.rst>`_
* `Top testbench over other seeds, and the partition's push path <bench-seed-probe.rst>`_

``signoff`` output of each whole run is kept in ``runs/signoff/``.
