=====================================
Partition closure on the reviewed RTL
=====================================

The partition was rebuilt from synthesis on the RTL with the resync fences and the failed-link
handling (commit ``c23558c`` and its parents), with the designed clock tree of the tree stage and
the SRAM clock pins on buffers of their own there. Synthesis gives 30,835 cells. Three runs
decided the route.

Clock tree, run ``p1``
======================

The tree stage builds the root at the clock pin, a spine buffer for each tap column, a 4 x 2 grid
of taps and, below each tap, branch and leaf buffers for free registers or a clock gate and its
leaves, with the eight SRAMs on buffers of their own. The balancing step delays early groups with
BUFx2 cells toward the free registers' mean::

    [INFO FLW-0944] designed clock tree: 8 taps, 2715 free registers, 44 clock gates
    [INFO FLW-0942] clock balance, delay round 5: free registers at 253.1 ps, 40 anchors changed
    [INFO FLW-0943] clock balance: 49 anchors lifted, 327 delay buffers
    [INFO RSZ-0032] Inserted 1674 hold buffers.

Measured on the tree stage's database with placement parasitics, every sink of the partition's
clock (4,699 register and SRAM clock pins), each corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run ``adj`` (earlier RTL, stock tree)
     - Run ``p1``
   * - latest sink from the clock pin, SS
     - at most 300 ps
     - 318.9 ps
     - 279.5 ps
   * - spread of the sinks, SS
     - at most 50 ps
     - 109 ps
     - 34.4 ps (245.1 to 279.5)
   * - spread of the sinks, FF
     - at most 50 ps
     - not measured at this stage
     - 41.1 ps (147.7 to 188.8)
   * - setup and hold slack at the tree stage
     - at least 0
     -
     - +0.9 ps (SS), +7.4 ps (FF)

Global route
============

Run ``p1`` overflowed by 11 edges, all horizontal, at x 56.4 to 57.0 um and y 44 to 61 um. That
is the middle band where it passes the span of the west RAM pair's 256x32 RAM. The RAMs
obstruct M1 to M4, and M5 runs north to south, so east-west wiring past a RAM column has only
M2 and M4 in the 19.7 um band between the RAM rows::

    M2              366737        121401           33.10%             1 /  0 /  6
    M4              362263         74121           20.46%             1 /  0 /  5
    Total          1472722        366969           24.92%             2 /  0 / 11
    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 9%
    [ERROR GRT-0116] Global routing finished with congestion.

Run ``p1-blk`` tried to remove demand from the band instead. It blocked placement in the strips
between each RAM pair and the core's east and west edges, beside both RAM rows, on the reasoning
that cells there reach the rest of the partition only through the band. The strips' end caps had
to stay outside the blockage (DPL-0033 otherwise) and the port buffers at the pins needed a
wider legalising reach (DPL-0036). The tree came out alike (SS 244.5 to 277.1 ps, FF 151.6 to
185.6 ps, 1,419 hold buffers). The global route got far worse: after 15 rerouting rounds, 2,764
horizontal congestion edges stood at x 95 to 110 um, across the east pair's 256x64 RAM. The
strip cells had been the east pins' own logic. Once they moved to the centre, their wires to
the east pins crossed the east RAM pair. The run was stopped, and the blockage is not in the
flow.

Run ``p1-grt10`` takes the placement and tree of ``p1`` unchanged and gives the global router
0.10 of M2 and M4 in place of 0.15, below the 9% that the router named. It routes with no
overflow::

    M2              380095        127270           33.48%             0 /  0 /  0
    M3              428943        142257           33.16%             0 /  0 /  0
    M4              366366         70578           19.26%             0 /  0 /  0
    M5              314779         20078            6.38%             0 /  0 /  0
    Total          1490183        360183           24.17%             0 /  0 /  0

The database of the tree stage written by run ``p1`` was carried over to ``p1-grt10`` with its
SDC written again, in the form that the tree stage writes (propagated clock and the port budgets
counted from the built tree's mean arrival). A first attempt that wrote the pre-tree SDC instead
left the port budgets on an ideal clock, and its repair after global routing chased 155 ps hold
misses on the RX input registers that the real budgets do not have. It was stopped before
detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Overflow
     - Result
   * - ``p1``
     - designed tree, router 0.15 on M2 and M4
     - 1,674
     - 11
     - global route failed
   * - ``p1-blk``
     - strips beside the RAM rows blocked
     - 1,419
     - 2,764 edges after 15 rounds
     - stopped in global route
   * - ``p1-grt10``
     - ``p1`` with the router at 0.10 on M2 and M4
     - 1,674
     - 0
     - detailed routing

Run ``p2``: the committed flow from a clean build
=================================================

Run ``p2`` builds the partition from synthesis with the flow of commit ``7d667b8``, which holds
the global router's 0.10 on M2 and M4 and leaves hold repair to the ECO stage. Synthesis, the
placement and the tree repeat ``p1`` exactly (30,835 cells, 327 delay buffers, 1,674 hold
buffers, the same insertion of 250.5 ps). The global route has no overflow and the repair after
it takes setup from -194.3 ps to -11.3 ps::

    M2              380095        127343           33.50%             0 /  0 /  0
    M4              366366         70400           19.22%             0 /  0 /  0
    Total          1490183        360295           24.18%             0 /  0 /  0
    [INFO FLW-0009] Clock core_clk slack -11.307

``p1-grt10`` reached +0.03 ps because its tree-stage SDC had been written again by hand. The
step took 5 min 37 s on 8 threads, against over 40 minutes when hold was repaired there too.

Detailed routing fell from 14,180 violations after the first round to 93 after the 22nd, and
then did not converge. From there each round that widened its search put violations back (813,
602), and after 40 rounds 252 remained. At the 30th round 108 of the 137 violations lay in one
spot of 2 x 6 um at x 56 to 58.5 um and y 50 to 56 um, in the middle band between the west pair's
256x32 RAMs::

    Short | srcs: net:u_tx_seq/_00156_ net:u_tx_seq/_02392_ | bbox = (56.5330, 51.4440) - (56.5790, 51.4620) on Layer M2
    Short | srcs: net:u_tx_seq/net3802 net:VSS | bbox = (56.4080, 53.4710) - (56.5120, 53.4730) on Layer M4

The 4.5 x 8 um around the spot holds about 240 cells, many of them the tx sequencer's, and the
5 um squares there are 54 to 59% full, no more than elsewhere in the band. It lies on the M5 strap pair at x 56.4 and 56.6 um, where
the grid's via stacks from the M2 rails to M5 stand on every row and take M2 to M4 tracks beside
the cells' pins. The global route sees neither the pins nor the stacks at that scale. The ECO
stage now pads each cell under a violation of the last detailed route by one site on each side
and legalises it again, with the rest of the placement locked, and routes its nets anew. On the
database of the global route, with the 30th round's violations, that padded 94 cells and moved
61 of them by at most 1.0 um.

Run ``p2``: route ended early, and the ECO stage
================================================

The first detailed route of ``p2`` was stopped after round 49, and the route was run again from
the same global route with its end set to round 17. The router counts rounds from 0, so that ran
one widening round more than meant and ended at 267 violations rather than 93. The flow now ends
at round 16. The routed partition, by the flow's extraction, had -45.1 ps of setup slack and
-19.0 ps of hold slack.

The ECO stage then repaired slew, setup and hold (14 buffers, 390 hold buffers, +20.1 ps and
+10.0 ps estimated before routing), padded the 184 cells under the 267 violations and moved them
by at most 6.6 um::

    [INFO FLW-0958] 184 cells padded under 267 router violations of 5_route_drc.rpt
    [INFO FLW-0951] 1269 nets rerouted

Its detailed route went from 9,614 violations to 2,210 in two rounds and then stopped, on a pin
whose net it had kept::

    [ERROR DRT-1231] Pin g_link\[2\].u_rx_check/expected\[5\]$_SDFF_PN0_/SE does not have access point

The flop stands at x 87.7 um, away from the spot, beside new hold and delay buffers. A second
pass also rerouted the nets of every cell within a micron of a new, moved or resized one. On this
database that is 17,221 nets more, over half of the partition's. The incremental global route of
that second attempt was still in its congestion rounds after 1 h 50 min, on one thread, having
dropped the clock tree's spacing rule on eight of its nets, when this was written. Ripping up
half of the partition's wires for the incremental router was the wrong scale of repair. That step
was taken out of the ECO stage again, so the committed stage stops on DRT-1231 on this partition.
The next attempt should either reroute every net in detail from the kept guides, or reroute only
the nets of the pins that the router names.

.. list-table::
   :header-rows: 1

   * - Attempt at the spot
     - Result
   * - ``p1-blk``: placement blocked in the strips beside the RAM rows
     - 2,764 overflow edges at global route, across the east pair, stopped
   * - ``p1-grt10`` and ``p2``: M2 and M4 kept at 0.10 in the global route
     - no overflow, and 93 violations in one spot after 16 rounds of detailed routing, where the
       route stalls
   * - ``p2`` ECO stage: cells under the violations padded and legalised again
     - first pass stopped on DRT-1231; second pass, with the neighbours' nets rerouted too,
       still in its incremental global route after 1 h 50 min

Run ``p3``: the ECO stage on ``p2``'s route
===========================================

``p3`` ran the ECO stage on a copy of ``p2``'s routed database. Its repair and padding repeated
the first pass exactly (184 cells padded, 1,269 nets rerouted), and its detailed route stopped on
the same pin as before::

    [INFO DRT-0199]   Number of violations = 9614.
    [INFO DRT-0199]   Number of violations = 2210.
    [ERROR DRT-1231] Pin g_link\[2\].u_rx_check/expected\[5\]$_SDFF_PN0_/SE does not have access point

The pin's net is ``net5133``, a scan-enable branch of 28 flops. Two ways of routing that net anew
were tried.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Detailed route of the ECO stage
   * - destroy the net's wires and run ``detailed_route`` again in the same session
     - 11,606, 4,393, 3,866, 3,553, 3,492, 3,457 after six rounds, stopped
   * - write the net to the stage's list and start the stage again, which moves the net's driver
       by a site so that the incremental global route takes it up (committed)
     - passed the pin; 10,364, 2,534, 2,088, 1,746, 1,696, 1,596, 1,557, 1,516, 1,513 after nine
       rounds, stopped

Neither route converged. The ECO's hold buffers and the padded cells raised the violations from
the 267 of ``p2``'s route to about 1,500, with 624 shorts on M2 after the fifth round, and they
then fell by about 1% a round. The ECO stage is therefore not the way to clear the spot, and the
partition stays unrouted in that spot.

``signoff`` on ``p2``'s routed partition
========================================

``signoff`` ran whole on ``p2``'s final database (the route that ended at 267 violations, without
the ECO stage), with the testbench and configuration of commit ``a151c86``. It gave
``SIGNOFF FAIL``::

    SIGNOFF FAIL rtx_link_group (not signed off): 21 passed; failed: gatesim, routing, drc, lvs,
    slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``p2``
   * - routing, drc, lvs
     - the spot: 24 shorts in the layout comparison and every routing rule miss at x 56 to 62 um,
       y 50 to 55 um, and 17 M4 and 2 M5 wires of the clock trunk's rule elsewhere, whose double
       width the deck bars (M4.W.3, M5.W.3: a width may not be an even multiple of the minimum)
   * - slack
     - setup -45.1 ps at SS (223 endpoints, in the TX sequencer), hold -19.8 ps at FF (19
       endpoints) and -8.5 ps at TT
   * - clocks
     - clock slew 146 ps at TT at 16 of 4,691 sinks (limit 60 ps), at the status event registers
   * - electrical
     - 10 pins over the 320 ps slew limit at SS, worst 574 ps
   * - ir, power, equiv, rtl, crossings, corners, parasitics, macros, sdc, constrained,
       exceptions, bench, coverage, mutants
     - pass; 55.4 mW
   * - gatesim
     - its runs pass on the routed netlist, and it fails only because the pending row for it
       stood; the row is removed

The violations of the spot are between the M5 strap pair at x 56.4 and 56.6 um, the M4 straps
at y 50.4, 50.9 and 56.8 um and the tx sequencer's logic, with ``control_valid[0]`` the net most
often named. The trunk's rule now takes three times the minimum width on M4 and M5, and the top's
crossing nets three times the minimum on M6 and M7, since both had double width. These changes
take effect from the tree stage and the global route of the next runs.

Run ``p5``: the tx sequencer's cells padded
===========================================

``p5`` took the placement of ``p4`` (the committed flow with the trunk's wider rule) and gave
every one of the tx sequencer's 6,738 cells a site of padding on each side before detailed
placement, as an experiment through a detailed-placement hook passed on make's command line::

    [INFO FLW-0970] 6738 tx sequencer cells padded by a site each side
    max displacement            9.9 u

The detailed route then fell as ``p2``'s did (14,260, 3,078, 2,692 after the first three rounds)
and ended after round 16 with 88 violations, 76 of them in the same spot at x 55 to 60 um and
y 50 to 60 um. Spreading the tx sequencer does not clear the spot, so its cause is not the
sequencer's density alone. What is left to try is the grid there: the M4 straps at y 50.4,
50.9 and 56.8 um meet the M5 pair at x 56.4 and 56.6 um with via arrays on every crossing, and
the M2 to M5 stacks on every row of the pair.

.. list-table::
   :header-rows: 1

   * - Attempt at the spot
     - Violations left
   * - ``p1-grt10``, ``p2``: M2 and M4 at 0.10 in the global route
     - 93 after round 16, 108 of 137 in the spot at round 30
   * - ``p3``: the ECO stage on ``p2``'s route (pad and legalise the cells under the violations)
     - 1,513 after nine rounds, falling about 1% a round
   * - ``p5``: every tx sequencer cell padded by a site each side
     - 88 after round 16, 76 in the spot

Runs ``p10`` to ``p12``: the grid's stacks, the leaves by the RAMs, and the band
================================================================================

Three changes went into the partition's flow after ``p2``'s signoff run. The grid's stacks from
the M2 rails to the M5 straps are one cut wide and stand on the M3 and M4 tracks
(``-max_columns 1 -ongrid {M3 M4}``), where the default three-cut stacks took three M3 and two
M4 tracks at every rail under each strap, the spot's neighbourhood included. The clock tree
halves a leaf cluster that an SRAM divides or whose centre falls on one, because ``p2``'s
clock-slew miss was a leaf of 16 status event registers behind a buffer on the far side of the
meta RAM of link 0. The ECO stage reads the parasitics for each corner by name.

Run ``p10`` built the partition from synthesis on the first two. Its tree split every cluster
whose outline touched an SRAM (462 delay buffers, 1,936 hold buffers at the tree stage, against
327 and 1,674 for ``p2``), and its global route overflowed by one track on 54 edges, all but one
horizontal, at x 95 to 103 um and y 43 to 63 um::

    M2              380214        137644           36.20%             1 /  0 / 23
    M4              366369         76971           21.01%             1 /  0 / 27
    Total          1500815        414241           27.60%             4 /  1 / 54
    [ERROR GRT-0116] Global routing finished with congestion.

A copy of ``p10``'s placement with the committed tree script (``p10b``) overflowed there as
well, and the committed flow of ``e593902`` from the floorplan on (``p10c``) routed globally with
no overflow (301 delay and 1,531 hold buffers). The tree's split was narrowed to the rule
above. Run ``p11`` then kept ``p10``'s placement and gave M4 0.05 in the global route, which
passed (0 overflow after 18 rounds) but left the detailed router a crowd there::

    [INFO DRT-0199]   Number of violations = 19208.
    [INFO DRT-0199]   Number of violations = 6734.
    ...
    [INFO DRT-0199]   Number of violations = 442.

Of the 442 violations left after round 16, 317 lay in the band between the RAM rows at x 90 to
105 um, beside the 256x64 RAMs of links 1 and 3, and 32 at x 50 to 60 um beside the 256x32 RAMs
of links 0 and 2, where ``p2``'s spot was. Those are the two RAMs of each pair that face the
core's middle. East-west wiring between the middle and each pair's logic passes them on M2 and
M4 alone in the 19.7 um band, and the band's cells there stood at half density (1,234 cells on
160 um2 of the 325 um2 beside the east RAMs), each with its pins on M1 and M2.

Run ``p12`` keeps the single-cut stacks, the narrowed split and M4 at 0.10, and puts a soft
placement blockage over the band beside each of those inner RAMs, so that logic stays out and
repair buffers can still go in. 86 and 66 cells remain there (taps and buffers), and the band's
mouths keep their density (620 cells on 77 um2 of 151 um2 at x 88 to 95.7 um). The tree took 392
delay and 1,554 hold buffers, the global route passed with no overflow after ten rounds, its
repair reached -6.0 ps, against -255.8 ps for ``p11``, and the detailed route converged::

    [INFO DRT-0199]   Number of violations = 14328.
    [INFO DRT-0199]   Number of violations = 2541.
    ...
    [INFO DRT-0199]   Number of violations = 13.

Nine of the 13 are ``Rect Only`` marks on M4 where the clock trunk's rule of three times the
minimum width jogs (``clock_trunk``, ``clock_spine_1_clk``, ``clock_spine_2_clk``), and four
are shorts and a spacing miss at the lower corner of the east meta RAM's pins (x 125.4 um,
y 63.8 to 65.9 um).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Detailed route after round 16
   * - ``p2``
     - flow of ``7d667b8``
     - 0 overflow
     - 267 (the flow then ended a round later), about 90 in the spot at x 55 to 60 um
   * - ``p10``
     - single-cut stacks, every leaf touching an SRAM split
     - 54 edges over by one track
     - not run
   * - ``p10c``
     - committed flow of ``e593902``, same synthesis
     - 0 overflow
     - not run
   * - ``p11``
     - split narrowed, M4 at 0.05
     - 0 overflow
     - 442, in the band beside the inner RAMs
   * - ``p12``
     - soft blockage in the band beside the inner RAMs, M4 at 0.10
     - 0 overflow
     - 13: trunk jogs and one RAM pin corner

``signoff``'s slack, clocks and electrical checks ran alone on ``p11``'s routed database (442
router violations, no ECO). The clock check passed every item, the leaf split having cleared
``p2``'s 146 ps of clock slew; setup was -54.9 ps at SS (336 endpoints, tx sequencer), hold
-14.0 ps at FF (20 endpoints, scan inputs), and 92 pins broke the 320 ps slew limit at SS, up to
759 ps on a scan-enable branch.

.. image:: img/rtx_link_group_place_p12.png

The ECO stage on ``p12`` and ``signoff``
========================================

The ECO stage read ``p12``'s routed database at -39.5 ps of setup and -15.7 ps of hold by the
flow's extraction. Its repair put in 29 slew buffers and 880 hold buffers, padded the 10 cells
under the 13 router violations and routed 2,063 nets anew. The first detailed route stopped on
a scan-enable pin without access (DRT-1231), and the stage's second attempt, with that net
routed anew, ended at one violation. Setup had fallen to -110.0 ps by then, and the second
pass, which only resizes, did not win it back::

    ECO timing, before the ECO:
    worst slack max -39.5
    worst slack min -15.7
    [INFO RSZ-0032] Inserted 880 hold buffers.
    [INFO FLW-0951] 2063 nets rerouted
    ECO timing, before the ECO:
    worst slack max -110.0

``signoff`` then ran whole on the result::

    SIGNOFF FAIL rtx_link_group (not signed off): 22 passed; failed: drc, lvs; open: routing,
    slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - ``p2``
     - ``p12`` after its ECO stage
   * - drc, lvs
     - 24 shorts in the spot; the trunk's double width against M4.W.3 and M5.W.3
     - pass (they fail only because their pending rows stood, which are removed)
   * - routing
     - every miss of the spot
     - 91 M4 and 10 M5 spacing misses and 6 ``Rect Only`` marks, all but one on the clock
       trunk, spine and tap nets, which ``signoff`` holds to the LEF's spacing for their width
       rather than to the rule's own 0.048 um
   * - slack
     - setup -45.1 ps (223 endpoints), hold -19.8 ps (19)
     - setup -147.7 ps (449, ``u_tx_seq/read_pointer[10]`` to ``g_link[1].u_ack_replay``),
       hold -22.4 ps (145)
   * - clocks
     - clock slew 146 ps at 16 sinks
     - clock slew 76.2 ps at 16 sinks (``u_tx_seq/g_queue[2].g_entry[3]``); ``p11`` passed
   * - electrical
     - 10 pins over 320 ps, up to 574 ps
     - 13 pins over, up to 680 ps
   * - bench, coverage, mutants, gatesim, rtl, equiv, crossings, ir, power, goals
     - pass
     - pass

Three things are left. The trunk's rule needs the LEF's wide-wire spacing, so that the router
and ``signoff`` read the same rule. The ECO's hold repair costs more setup than it repairs: its
880 buffers were placed on a fully routed partition, and the reroute around them lengthened the
tx sequencer's read-pointer nets, whose driver the repair could not buffer (RSZ-0075). Hold
belongs in the global-route stage, with its own margin, where the placement can still absorb
the buffers. And the partition's pins follow its placement: ``p12``'s pin shapes differ from
``p10``'s, on which the top of run ``t10`` was built, so the top was finished on ``p11`` (the
same pins as ``p10``). The pins must be fixed by the floorplan before the next pair of runs.

Run ``p13``: fixed pins, lift buffers, the trunk rule's spacing and hold after the tree
=====================================================================================

``p13`` is ``p12``'s flow (commit ``116c757``) with four changes, each from a reading of
``p12``:

- The pins are fixed in the floorplan (``flow/rtx_link_group/pins.tcl``, written by
  ``flow/scripts/freeze_pins.sh`` from ``p12``'s pin placement). All 353 pin shapes of ``p13``
  equal ``p12``'s, so the top can be built on either.
- ``p12``'s worst setup path began 90 ps late at spine 0, whose net carried the 24 clock gates
  that the balance had lifted onto it (39 loads, 79 fF, 187 ps against 81 to 135 ps at the other
  spines). A lifted gate now hangs on a copy of the buffer that fed it, driven from that
  buffer's input, at the centre of its loads. The balance then needed 168 delay buffers, against
  392, and put the free registers at 235 ps, against 253.
- The trunk rule keeps 0.072 um of spacing on M4 and M5, the LEF's spacing for its width.
- The hold margin after the tree is 30 ps (was 10), since ``p12``'s hold fell by 25 ps from the
  tree stage to the routed database; the global route still skips hold. The tree stage put in
  5,824 hold buffers (``p12``: 1,554).

Its global route had no overflow after 36 s, with -4.5 ps of setup after repair (``p12``:
-6.0 ps), and its detailed route ended at 12 violations after round 16, all ``Rect Only`` on M4
at four joints of the trunk's wide wires (``p12``: 13).

The ECO stage, first try (``p13a``)
-----------------------------------

The ECO stage read the routed database at -32.9 ps of setup and +9.0 ps of hold by the flow's
extraction. Its first pass repaired setup with buffering and cloning, put in 394 hold buffers,
and rerouted 1,021 nets, to no router violation; setup then read -205.5 ps::

    ECO timing, before the ECO:
    worst slack max -32.9
    worst slack min 9.0
    ECO timing, after repair, before routing:
    worst slack max 20.6
    worst slack min 30.0
    [INFO FLW-0951] 1021 nets rerouted
    ECO timing, before the ECO:        (second pass, on the first pass's result)
    worst slack max -205.5

The worst path ran from ``u_rx_classify/cell_offset[0]`` through ``rebuffer5195`` to a clone
that the pass had put in beside link 1's RX check, 60 um east across the band between the RAM
rows; its net took 281 ps. The stage was stopped, its setup repair limited to sizing, pin swaps
and Vt (commit of this record), and it was run again from the routed database.

The ECO stage with sizing only, and ``signoff``
-----------------------------------------------

The second try reached +21.0 ps of setup and +30.0 ps of hold before routing with the same 394
hold buffers, routed 1,023 nets to no violation, and then read -159.2 ps by the flow's
extraction, on the same path: the net from ``rebuffer5195``, rerouted because a load on it
changed, now took 137 ps with 413 ps of slew at its far end. The second pass (sizing only)
estimated -83.0 ps. ``signoff`` read the result far better than the flow did::

    SIGNOFF FAIL p13 (not signed off): 23 passed; failed: routing, drc, slack, clocks,
    electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``p12`` after its ECO stage
     - ``p13`` after its ECO stage
   * - slack
     - setup -147.7 ps (449 endpoints), hold -22.4 ps (145)
     - setup -35.5 ps (43 of 9,798 endpoints, -319 ps in all,
       ``u_rx_classify/cell_offset[0]`` to ``u_xb_out_queue/held_count[39]``); hold passes,
       +27.1 ps
   * - routing
     - 101 spacing misses and 6 ``Rect Only`` marks, on the trunk's wide nets
     - 145 spacing misses (136 on M4, 9 on M5) and 12 ``Rect Only`` marks, every one on a
       trunk, spine, tap or lift net, though the rule now keeps 0.072 um
   * - drc
     - pass
     - two 'M4 may not bend' markers (M4.AUX.3) at x 59.01 um, y 53.72 um, on spine 1's net,
       where the router's ``Rect Only`` marks stood before the ECO stage
   * - clocks
     - slew 76.2 ps at TT
     - slew 75.0 ps at TT at 17 of 4,691 sinks, all on one clock gate's leaf of 31 registers
       over 13 by 26 um (``u_tx_seq/g_queue[2].g_entry[3]``); insertion and skew pass
   * - electrical
     - 13 pins over 320 ps, up to 680 ps
     - 3 pins over, up to 429 ps (``place4289/A``)
   * - lvs, rtl, equiv, gatesim, bench, coverage, mutants, ir, power, crossings, goals
     - pass
     - pass

Three changes follow for ``p14``. The wide wires go: the trunk rule keeps the minimum width and
twice the minimum spacing, so that no wide-wire rule applies to the clock nets. A gate's
registers go on leaves of 16 at most. And the ECO stage repairs setup by sizing only, as above.
The rerouting of touched nets through the band between the RAM rows, which costs the flow's
estimate over 100 ps, is the next cause to take on; ``signoff``'s own extraction read 35.5 ps.

Run ``p14``: the trunk at the minimum width, gate leaves of 16
=============================================================

``p14`` is ``p13``'s placement (its database copied up to the placement stage) with the flow of
commit ``91c0461``: the trunk, spine, tap and lift nets keep the minimum width with twice the
minimum spacing, a clock gate's registers go on leaves of 16 at most, and the ECO stage repairs
setup by sizing alone. The tree stage put in 5,909 hold buffers; the global route had no
overflow after 33 s, with -6.0 ps after repair. The detailed route went 13,740, 2,443, 2,082,
226, 72, 43 and ended at one short after round 16 (``p13``: 12 ``Rect Only`` marks). The ECO
stage read the routed database at -7.1 ps of setup and +14.3 ps of hold by the flow's
extraction, put in 290 hold buffers, rerouted 694 nets to no violation, and read -82.0 ps
afterwards; its sizing pass estimated +20.1 ps before its own route.

``signoff`` ran whole on the result::

    SIGNOFF FAIL p14 (not signed off): 26 passed; failed: slack, electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``p13``
     - ``p14``
   * - routing
     - 145 spacing misses and 12 ``Rect Only`` marks on the trunk's wide nets
     - pass: no rule miss, open or short in 38,106 signal nets
   * - drc
     - two M4.AUX.3 markers on spine 1's net
     - pass
   * - clocks
     - slew 75.0 ps at 17 sinks
     - pass: slew at most 25.2 ps at TT; port registers within 20.8 ps of the mean arrival of
       218.2 ps at SS. ``signoff``'s skew figure is 73.0 ps (``p13``: 43.6 ps), over the
       specification's 50 ps, which ``signoff``'s clocks check does not judge
   * - slack
     - setup -35.5 ps (43 endpoints, -319 ps in all); hold +27.1 ps
     - setup -37.4 ps (12 of 9,798 endpoints, -103.6 ps in all,
       ``u_tx_seq/read_pointer[10]`` to ``g_link[1].u_ack_replay/goback_active``, launched at
       232 ps and captured at 196 ps); hold +14.7 ps
   * - electrical
     - 3 pins over 320 ps, up to 429 ps
     - 18 pins over at SS, up to 432 ps (``place4305/A``)
   * - every other check
     - pass
     - pass

Setup and signal slew are what is left. The flow's extraction and ``signoff``'s disagree in both
directions after the ECO stage (``p13``: -159.2 ps against -35.5 ps; ``p14``: -82.0 ps after the
first pass against -37.4 ps after the second), so a repair that targets the flow's figures
chases the wrong paths; and every reroute of a touched net through the band between the RAM
rows lengthens it. Neither is fixed in this round.

Run ``p15``: cloned clock gates, and what the ECO stage does to a routed partition
=================================================================================

Reading ``p14``'s clock arrivals by sink group (``signoff``'s SS parasitics, 4,707 sinks) showed
where its skew came from: the bulk of the registers arrived between 212 and 240 ps, but each
link's received bitmap, 160 registers behind one clock gate with 16 leaves (24 fF at the gate's
output, 98 ps of slew), arrived at 244 to 283 ps. ``p15`` is ``p14``'s placement with the flow of
commit ``559434c``: a gate whose registers need more than four leaves of 16 is cloned, each copy
on the same enable and clock-gate test pin, over a spatial cluster of its registers (12 clones
for 44 gates). The tree stage then put in 3,079 hold buffers (``p14``: 5,909) and 219 delay
buffers (168). The global route had no overflow, at -15.0 ps after its repair (``p14``: -6.0 ps);
the detailed route ended at no violation.

``signoff`` on the routed database before the ECO stage (``--only parasitics,slack,electrical``,
a copy of ``5_route.odb`` as ``p15r``)::

    fail setup/func/SS: -0.030804 ns (at least 0), u_rx_classify/cell_offset[0]$_DFF_P_/QN to g_link[1].u_rx_check/u_bitmap_gate/u_icg/ENA; 48 of 9810 endpoints miss, by 0.3404 ns in all
    fail hold/func/FF: -0.010224 ns (at least 0), g_link[1].u_ack_replay/backoff_seq[5]$_DFFE_PP_/QN to g_link[1].u_ack_replay/backoff_seq[30]$_DFFE_PP_/SI; 6 of 9810 endpoints miss, by 0.02633 ns in all
    fail slew/func/SS: 114 pins over; worst place4298/A 0.3598 ns (at most 0.32)

The flow's extraction of the same database read the same -30.8 ps and -10.2 ps, so the two
extractions agree on a routed database, and the disagreement recorded for ``p13`` and ``p14`` lay
between the ECO stage's estimate before its own route and the routed result. The first pass of
the ECO stage, at the tree stage's hold margin of 30 ps, found 307 endpoints under the margin
where 6 missed, put in 476 hold buffers and 36 slew buffers and rerouted 1,305 nets; its routed
result read -128.2 ps (five hold buffers stood on the worst path, the tx sequencer's read
pointer to a cell RAM's write data). The second pass resized 42 slew drivers and 116 cells for
setup and estimated -4.0 ps before its route. ``signoff`` on the result (``p15q``)::

    fail setup/func/SS: -0.020976 ns (at least 0), u_tx_seq/read_pointer[10]$_SDFFE_PN0P_/QN to g_link[3].u_ack_replay/window_full$_SDFF_PN0_/D; 21 of 9810 endpoints miss, by 0.1388 ns in all
    fail slew/func/SS: 1 pins over; worst place4293/A 0.3501 ns (at most 0.32)
    figures: period_ns=1.111 setup_slack_ns=-0.020976 hold_slack_ns=0.017827

.. list-table::
   :header-rows: 1

   * - Figure
     - ``p14``
     - ``p15``, routed, before the ECO stage
     - ``p15`` after the ECO stage
   * - setup, SS
     - -37.4 ps, 12 endpoints
     - -30.8 ps, 48 endpoints
     - -21.0 ps, 21 endpoints
   * - hold, FF
     - +14.7 ps
     - -10.2 ps, 6 endpoints
     - +17.8 ps
   * - pins over 320 ps of slew, SS
     - 18, up to 432 ps
     - 114, up to 360 ps
     - 1, 350 ps
   * - clock arrivals from the port, SS (``signoff``'s parasitics)
     - 212.1 to 294.4 ps (82.3 ps)
     - not read
     - 216.1 to 283.3 ps (67.2 ps)

The received bitmaps now arrive with the bulk, and the skew fell by 15 ps, but it is still over
the specification's 50 ps. The late sinks are now the free registers under two branches of tap
7's first buffer (``clock_tap_7_free_branch_4`` and ``_5``), whose routed input wires from the tap
take 58 ps (the buffer reads 83.7 ps on 5.1 fF) and which the balance, reading placement
estimates, still gave a delay buffer each: 272 to 283 ps against a median of 235 ps. The next
tree change is to balance on the global route's parasitics, or to take the delay buffer off a
branch that routes late.

For the ECO stage two changes follow (commit ``6705f36``): it keeps a hold margin of its own,
10 ps, since its extraction reads as ``signoff`` does, and it resizes slew drivers one step up
before it buffers any.

Runs ``p16`` to ``p18``: a gentler ECO stage, a third pass, a split spine
=========================================================================

``p16`` is ``p15``'s routed database with the ECO stage of commit ``6705f36``: slew drivers
resized first (36), then 8 buffers in 10 nets, setup by sizing, and hold at 10 ps of margin (35
endpoints, 42 buffers); 531 nets were routed anew (``p15``: 1,305). Its second pass read
-18.8 ps, resized 41 cells and estimated +1.4 ps before its route. ``signoff`` whole on the
result::

    SIGNOFF FAIL p16 (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults
    fail setup/func/SS: -0.013512 ns (at least 0), u_tx_seq/read_pointer[10]$_SDFFE_PN0P_/QN to g_link[3].u_ack_replay/window_full$_SDFF_PN0_/D; 9 of 9810 endpoints miss, by 0.04449 ns in all

Electrical passes for the first time (no pin over 320 ps), with DRC, LVS, the routing rules,
clocks (signoff's skew figure 62.9 ps, ``p14``: 73.0 ps), hold (+8.6 ps), IR drop, the RTL
comparison and gate simulation. The worst path is 28 cells of logic from the tx sequencer's read
pointer, launched below spine 0 at 245 ps and captured below tap 3 at 193 ps: 52 ps of the
clock's spread stand against it.

``p17`` ran one more sizing pass on ``p16`` (``make group-eco-sizing``): 13 cells resized, an
estimate of -4.1 ps before the route and -20.3 ps by ``signoff`` after it (7 endpoints, -37.9 ps
in all). Sizing alone had run out on these paths, and ``p16`` stays the better result.

``p18`` rebuilt the tree on the same placement with spine 0 split (flow of commit ``e58a5c9``):
spine 0 carried eight taps and eight lift buffers (47.8 fF, 84 ps) against two loads on spine 2.
With the split, the balance's estimate put the free registers 11 ps later at once (223.7 to
235.1 ps) and ended at 248.1 ps with 192 delay buffers, and the global route's repair stopped at
-25.6 ps (``p15``: -14.1 ps). It was stopped during its detailed route, so that the cores went
to the run below; its tree is not judged.

Runs ``p19`` to ``p21``: useful skew at the leaves, and passes with more margin
===============================================================================

Each sizing pass so far estimated its result 15 to 16 ps better than ``signoff`` read it after
the route (``p16``: +1.4 against -13.5 ps; ``p17``: -4.1 against -20.3 ps). A resized cell's nets
lose their extracted parasitics in the ECO session and are timed as ideal wires until routed
again, so every path that the pass touched looks better than it will be.

``p19`` is a sizing pass on ``p16`` that may also give a register leaf which clocks a setup
miss a smaller buffer of its kind, when that raises the worst slack with hold kept at 5 ps and
clock sink slew at 55 ps (commit ``dafa2d2``): one leaf, ``clock_tap_3_free_leaf_22``, went from
BUFx12 to BUFx4, which clocks ``window_full`` and its neighbours later. Estimate +6.8 ps;
``signoff`` -9.2 ps at 7 endpoints (-26.7 ps in all), hold +8.3 ps.

``p20`` was a further pass at 40 ps of margin on ``p19``: 150 cells resized, 122 of them Vt
swaps, 448 nets routed anew, and the incremental global route stopped on congestion (GRT-0116).
ASAP7's L, R and SL cells share footprints and pin shapes (all 212 compared), so a Vt swap now
keeps its nets' wires, and the incremental global route may end over capacity for the detailed
route to clear. ``p21`` is the same pass with both changes: 143 nets routed anew, 2,095
violations after the first round and none after the last, and ``signoff``::

    fail setup/func/SS: -0.004396 ns (at least 0), u_tx_seq/read_pointer[10]$_SDFFE_PN0P_/QN to g_link[3].u_ack_replay/window_full$_SDFF_PN0_/D; 5 of 9810 endpoints miss, by 0.01355 ns in all
    figures: period_ns=1.111 setup_slack_ns=-0.004396 hold_slack_ns=0.008233

.. list-table::
   :header-rows: 1

   * - Run
     - Pass
     - Estimate before its route
     - ``signoff`` after it: setup, endpoints, total; hold
   * - ``p16``
     - ECO stage, both passes
     - +1.4 ps
     - -13.5 ps, 9, -44.5 ps; +8.6 ps
   * - ``p17``
     - sizing at 20 ps of margin
     - -4.1 ps
     - -20.3 ps, 7, -37.9 ps; +8.3 ps
   * - ``p19``
     - sizing at 20 ps, leaf sizing
     - +6.8 ps
     - -9.2 ps, 7, -26.7 ps; +8.3 ps
   * - ``p21``
     - sizing at 40 ps, leaf sizing, on ``p19``
     - +12.3 ps
     - -4.4 ps, 5, -13.6 ps; +8.2 ps
   * - ``p22``
     - sizing at 40 ps, leaf sizing, on ``p21``
     - +8.1 ps
     - -4.8 ps, 4, -10.3 ps; +8.3 ps

``p22`` resized 30 cells and no leaf; the worst path, 28 cells from the tx sequencer's read
pointer to ``window_full`` of link 3, stayed within half a picosecond, so further sizing passes
are not worth their route. ``p21`` is the partition of record: ``signoff`` ran whole on it::

    SIGNOFF FAIL p21 (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

with electrical, DRC, LVS, the routing rules, clocks, hold (+8.2 ps), IR drop, power, the RTL
comparison, equivalence and gate simulation passing. What is left is that path, launched 52 ps
after it is captured: it needs the tree's spread below 50 ps, which the balance on placement
estimates does not give (``p15`` to ``p18``).

Run ``p23``: a delay buffer at each capture register of the last misses
========================================================================

``p21``'s five misses were all captured by registers with hold to spare: link 3's
``window_full`` (setup -4.4 ps, hold +84.3 ps by the flow's extraction, clocked at 234.5 ps
against its launch at 245.3 ps) and four ``held_count`` bits of the crossbar output queue (-4.1
to -0.8 ps, hold +47.1 to +87.8 ps), launched from the RX classifier's cell offset. A smaller
leaf buffer moves every register of a leaf, so ``p19``'s leaf sizing left them; a buffer on one
register's clock pin moves that register alone.

``p23`` is one sizing pass on ``p21`` at 20 ps of margin (commit ``8ed4259``) that first gives
the capture register of each setup miss a BUFx2 of its leaf's threshold voltage between its leaf
net and its clock pin, placed at the register, and keeps it only where the worst setup slack
rises or the total falls with hold kept at 5 ps. This runs ahead of the sizing, on the extracted
wires. The session's lines::

    [INFO FLW-0983] g_link\[3\].u_ack_replay/window_full$_SDFF_PN0_: clock delayed by rtx_skew_buf_011423, setup -4.4 to -4.1 ps, total -13.6 to -9.2 ps, hold 8.2 ps
    [INFO FLW-0983] u_xb_out_queue/held_count\[39\]$_SDFF_PN0_: clock delayed by rtx_skew_buf_111424, setup -4.1 to -3.6 ps, total -9.2 to -5.7 ps, hold 8.2 ps
    [INFO FLW-0983] u_xb_out_queue/held_count\[43\]$_SDFF_PN0_: clock delayed by rtx_skew_buf_211425, setup -3.6 to -1.7 ps, total -5.7 to -2.5 ps, hold 8.2 ps
    [INFO FLW-0983] u_xb_out_queue/held_count\[26\]$_SDFF_PN0_: clock delayed by rtx_skew_buf_311426, setup -1.7 to -0.8 ps, total -2.5 to -0.8 ps, hold 8.2 ps
    [INFO FLW-0983] u_xb_out_queue/held_count\[28\]$_SDFF_PN0_: clock delayed by rtx_skew_buf_411427, setup -0.8 to 0.7 ps, total -0.8 to 0.0 ps, hold 8.2 ps

The sizing that followed swapped pins on 9 cells; 25 nets were routed anew, with 137 violations
after the first round and none after the third. ``signoff`` on the result, parasitics, slack,
electrical and clocks::

    PASS  electrical   13 of 13 items passed, 85 s
    PASS  parasitics   3 of 3 items passed, 86 s
    PASS  slack        36 of 36 items passed, 87 s
    PASS  clocks       10 of 10 items passed, 181 s
    figures: period_ns=1.111 setup_slack_ns=0.001035 hold_slack_ns=0.008236

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, SS (``signoff``)
     - Endpoints missing
     - Hold, FF
     - Worst path
   * - ``p21``
     - -4.4 ps
     - 5, -13.6 ps in all
     - +8.2 ps
     - ``read_pointer[10]`` to link 3's ``window_full``
   * - ``p23``
     - +1.0 ps
     - 0
     - +8.2 ps
     - ``read_pointer[10]`` to link 3's ``window_count[8]``

The margin is one picosecond: the worst path is now the neighbour of ``window_full`` on the same
28-cell cone, which the pass left because it did not miss.

``p23``, copied to the base build, is the partition of record. ``signoff`` ran whole on it with
``--record`` (``runs/signoff/rtx_link_group_p23.txt``)::

    SIGNOFF PASS rtx_link_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first whole run had failed only on the two pending rows of slack and record, which name misses
that no longer fail; the rows were removed and the run repeated.
