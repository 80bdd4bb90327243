=======================================
Clean-checkout runs of ``make signoff``
=======================================

``make signoff`` rebuilds both levels, the ECO revision and the hand-off views from a checkout,
runs ``signoff`` on each level and the project's own checks. Each run here started on a fresh
clone with an empty build folder. With ``SIGNOFF_RESUME=1`` a stopped run goes on from its
steps: a step is kept while its command and the content of its inputs are unchanged, so a run
may span several commits, and each step's log records the commit that it ran on.

Run ``r1`` (commit ``27ee77e``)
================================

The partition's flow, its ECO stage and three passes (sizing at 20 and 40 ps of margin, then
delay buffers at capture registers) ended 4.7 ps short of setup at nine endpoints
(``runs/signoff/rtx_link_group_r1.txt``), from ``u_rx_classify/cell_offset[0]`` to
``u_xb_out_queue/held_count[*]``. Every other partition check passed. The top's flow passed as
a step, and the run was stopped at the session's end inside the top's first ECO pass.

Run ``r2``
==========

Started on commit ``8367de8``. Changes to ``make signoff`` before and during the run:

* one more partition pass, delay buffers at capture registers at 40 ps of margin
  (``group-eco-skew-40``);
* each step keyed by its own command, and the partition's build steps by the partition's own
  inputs only (its flow, constraints, design description and RTL), so a change to the top alone
  keeps them; build keys leave out ``signoff/``, which no build step reads;
* the three ``signoff`` runs beside the next build step, and the top's ECO passes at 14 threads.

The run was restarted four times in its build folder, each time with ``SIGNOFF_RESUME=1``: at
``fc0af52`` after the partition's flow (whose key under the new scheme was written by hand into
its step record, after computing the partition key of ``8367de8`` and ``fc0af52`` and finding
both ``f69a1c509ba7c4eb``), at ``d9ace4c`` after the partition's steps, so that the top is built
with the nine scan chains of ``b7b7027``, at ``75d114a`` with one more partition pass, after
``signoff`` read the partition 0.4 ps short, and at ``e7c5b59`` with two passes of delay
buffers alone, after that pass ended at -14.8 ps.

The partition's passes, worst setup slack at SS in ps by the flow's extraction of the routed
database before each pass, and its own estimate after the pass's repair, before routing:

.. list-table::
   :header-rows: 1

   * - Step
     - Routed, before the pass
     - After repair, before routing
     - Commit
   * - ``group-eco`` (first pass)
     - -30.8 (TNS -340.4)
     - +16.0
     - ``fc0af52``
   * - ``group-eco`` (its sizing pass)
     - -17.8 (TNS -90.0)
     - -6.7
     - ``fc0af52``
   * - ``group-eco-sizing-20``
     - -27.6 (TNS -103.4)
     - -3.5
     - ``fc0af52``
   * - ``group-eco-sizing-40``
     - -22.7 (TNS -133.7)
     - +3.8
     - ``fc0af52``
   * - ``group-eco-skew`` (37 registers clocked later)
     - -17.4 (TNS -140.5)
     - +21.9
     - ``fc0af52``
   * - ``group-eco-skew-40`` (9 registers clocked later)
     - -4.7 (TNS -23.1)
     - +40.1
     - ``fc0af52``

The flow's extraction before ``group-eco-skew-40`` read -4.7 ps and -23.1 ps of TNS, the
figures that ``signoff`` gave for ``r1``'s partition after the same passes. After
``group-eco-skew-40``, ``signoff``'s timing (the run was stopped before its other checks ended)
read one endpoint 0.4 ps short at SS in ``func``::

    Startpoint: u_rx_classify/cell_offset[0]$_DFF_P_
    Endpoint: u_xb_out_queue/held_count[23]$_SDFF_PN0_
                                        1.2768   data required time
                                       -1.2772   data arrival time
                                       -0.0004   slack (VIOLATED)

Hold at FF read +7.7 ps, and shift met with 4.7 ns. Each pass gains 3 to 13 ps on the routed
database, while the route takes back 20 to 45 ps of what the repair estimated before it.

One more pass of the same kind (``group-eco-skew-40-2``, commit ``75d114a``) read -0.4 ps
before it and +41.0 ps after its repair, and its route ended at -14.8 ps and -305.6 ps of TNS.
``signoff`` on that partition (``runs/signoff/rtx_link_group_r2_skew40-2.txt``) passes 27
checks and fails on slack alone::

    FAIL  slack        35 of 36 items passed, 79 s
            fail setup/func/SS: -0.014783 ns (at least 0), u_rx_classify/cell_offset[0]$_DFF_P_/QN to u_xb_out_queue/held_count[45]$_SDFF_PN0_/D; 44 of 9810 endpoin

The cause, read on the path: every miss runs from ``u_rx_classify/cell_offset[0]`` through a
link's receive check (the window test and the 256-entry seen lookup) into the crossbar queue's
push, whose per-link and per-bank ``held_count`` registers sit at the west edge with the
crossbar pins. About 1,030 ps of the path is data, and one net of it, from
``u_xb_out_queue/place3666`` at (57.9, 62.4) um to loads at x = 10 to 16 um, takes 79 ps. A
sizing pass changes cells on that path, and this session times the resized cells' nets as
ideal wires until they are routed again, so its estimate before the route was 40 to 56 ps
kind here.

Two changes were tried on copies of the partition after ``group-eco-skew-40-2``, with a quick
timing session of the flow's extraction that reads the same slack as ``signoff`` (-0.4 ps on
the ``group-eco-skew-40`` database, +52.6 ps of hold at SS):

* Parasitics from the global route for the repair (``estimate_parasitics -global_routing``): read
  before the delay buffers, it gave -13.2 ps (TNS -204.0) against the extraction's -14.8, but
  the buffer insertion that followed stopped OpenROAD with a floating-point signal in
  ``dpl::Opendp::pointOffMacro`` (legalising the new buffer); read after them, it stopped on
  ``EST-0005`` (run global_route first), since the inserted buffers' nets have no global
  route. Not pursued.
* Delay buffers at capture registers alone, with sizing only where a path still misses
  (``GROUP_ECO_SETUP_MARGIN=0``, ``GROUP_ECO_USEFUL_SKEW=1``). These buffers are judged on the
  extracted wires of every other net. The first pass put in 51 buffers and read 0.0 ps before
  its route and -0.0 ps after it (one endpoint at -0.04 ps); the second put in one and read
  +1.1 ps before and after, with hold at FF +7.5 ps throughout.

``make signoff`` takes the second change as two steps, ``group-eco-skew-0`` and
``group-eco-skew-0-2`` (commit ``e7c5b59``), and ``r2`` went on from there. Both steps repeated
the trial: 51 and then 1 register clocked later, 0.0 and then +1.1 ps before the routes. The
partition's sign-off step (``runs/signoff/rtx_link_group_r2.txt``)::

    PASS  slack        36 of 36 items passed, 66 s
    PASS  drc          3 of 3 items passed, 681 s
    SIGNOFF PASS rtx_link_group: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +1.1 ps at SS, hold +7.5 ps at FF, 56.1 mW and 31,412 cells at synthesis. It is the
first partition rebuilt by ``make signoff`` from a clean checkout that ``signoff`` passes. The
run is not recorded (``make signoff`` runs ``signoff`` without ``--record``).

.. figure:: img/rtx_link_group_route_r2.png

   The partition of run ``r2`` after its last pass, routed (the flow's own final routing
   picture, commit ``e7c5b59``).

The delay buffers clock 52 of the crossbar queue's registers later. A timing session on the
trial database read the sinks' clock arrivals at SS from 215.9 to 305.2 ps, where the partition
before its ECO stage read 215.5 to 282.4 ps, so the partition's skew figure rises; the own
clock checks judge it across the hierarchy on the next whole run.

The top's flow (``top-flow``, commit ``e7c5b59``, nine scan chains) began on these views at
01:25 UTC. At 02:13 it had passed its tree stage and global route, and was 60% into the first
round of detailed routing with 9,204 violations open. That is the router's working count, not a
result. The run was left going at the session's end. Its later steps, the ECO revision and the own
checks have not run. ``make signoff SIGNOFF_RESUME=1`` in the same build folder goes on from
``top-flow``. The partition's build steps are kept. Its sign-off step runs again once, because a
sign-off configuration changed after it (the frozen table's exception).

Run ``r2``, continued at ``d6dd532``
-----------------------------------

The machine's stop at the session's end ended every run, the top's flow among them. The build
folder survived, and ``make signoff SIGNOFF_RESUME=1`` was started again in it on commit
``d6dd532`` at 02:38 UTC. The partition's build steps and its views were kept (their key holds
only the partition's inputs, which ``d6dd532`` leaves as ``e7c5b59`` had them). Its sign-off
step ran again, because a sign-off configuration had changed, and gave the same result:
``SIGNOFF PASS``, 28 checks, setup +1.1 ps, hold +7.5 ps (822 s).

``top-flow`` removes the top's build and starts from synthesis, so the top was built again from
the start: 7,284 s in all, of which 4,241 s of detailed routing, whose rounds ended at 22,453,
3,177, 2,212, 77, 1, 1 and 0 violations. Global route had no overflow (10.2% of the resources
used). The first ECO pass (``top-eco``, 4,187 s, every signal net routed anew) ended at 0
violations after seven rounds (21,774 after the first).

Worst slack of the top by a timing session of the flow's extraction, one corner a session, with
the partition's timing view of that corner (``func``; setup at SS, hold at FF). The same session
read -13.2 ps at SS on the database that ``top-eco`` started from, as the pass's own report did:

.. list-table::
   :header-rows: 1

   * - database
     - setup, SS
     - hold, FF
     - worst endpoint
   * - after ``top-flow``
     - -13.2 ps
     - -15.0 ps (the ECO pass's report)
     -
   * - after ``top-eco``
     - -7.0 ps (TNS -7.0 ps)
     - +0.4 ps
     - setup: ``u_bank1/g_entry[5].u_sum_gate/u_icg/ENA``; hold: ``u_bank1/data_peer[5]``
   * - after ``top-eco-2``
     - +0.9 ps
     - +9.7 ps
     - setup: the same clock gate enable; hold: ``u_xbar/g_arrival[2].u_arrival_queue/g_entry[1].value[17]`` (SI)

The second pass (``top-eco-2``, 3,630 s) ended at 0 violations after eight rounds. The top's
sign-off step and the ECO revision's flow began beside each other at 06:53 UTC.

.. figure:: img/rtx_top_route_r2.png

   The top of run ``r2`` after its second ECO pass, routed (``flow/scripts/place_image.tcl`` at
   a resolution of 0.19 um a pixel on the routed database, commit ``d6dd532``; the small copy in
   the README is this picture resized to 900 pixels). The black band along the south edge is
   the band that the base keeps free for the ECO revision's pins.

The top's sign-off step (``runs/signoff/rtx_top_r2.txt``) passed 28 checks and failed
``record`` alone: the routed wire length, 569,270 um, lay 3.4% from the 589,080 um recorded for
``t14``, against 2%. Every other recorded figure was within 2%. ``signoff``'s rule after a change
that moves a figure is a whole run with ``--record`` and the file committed. That run, on the same
database in a second checkout of ``d6dd532`` whose build folder was ``r2``'s, gave::

    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

(``runs/signoff/rtx_top_r2_record.txt``). The ECO revision (``eco-flow``, 5,679 s) moved the 147
pins of link group 3, found one setup miss of -4.8 ps outside its reach that its repair could not
mend, and routed every signal net anew to 0 violations after eight rounds. Its sign-off step
failed ``slack``::

    fail setup/eco_func/SS: -0.00212 ns (at least 0), u_bank1/compute_index[7]$_DFF_P_/QN to
    u_bank1/g_entry[5].u_sum_gate/u_icg/ENA; 1 of 20210 endpoints miss, by 0.00212 ns in all

That path is the base's worst (+0.9 ps there); the reroute of every net slowed it by 3 ps. The
hand-off views were built (604 s). The own checks, run as steps and beside the run in the second
checkout (``runs/own-checks-r2.txt``): flat timing, scan shift through all 26 chains, the reset
check and the Vt mix pass; the clock check misses on skew at SS (``core_clk`` 103.6 ps,
``reg_clk`` 103.8 ps, against 100 ps), and utilisation misses (58.0%, against 53%).

The revision's exit checks: ``make eco-disturbance`` passes (0 of 62,646 top-level instances and
0 of the 679 pins outside ``lg3_*`` changed); ``make eco-clock-change`` passes on every sink's
change (at most +3.0 ps) and fails on skew at SS as the base does (``core_clk`` 103.8 ps,
``reg_clk`` 104.0 ps); ``make eco-flat-timing`` fails in ``eco_func`` at SS by the same 2.1 ps
and passes elsewhere. ``make signoff`` of ``r2`` ended at 09:39 UTC with 22 steps passed and 6
failed: ``top-signoff`` (``record``), ``clock-tree``, ``utilisation``, ``eco-signoff``,
``eco-clock-change`` and ``eco-flat-timing``.

Run ``r3``
==========

Started on commit ``50c0149`` on a fresh clone, on the RTL of the crossbar on credits (commits
``4cd421f`` to ``de1d0e2``; the partition's RTL is the same at both ends). Changes to
``make signoff`` during the run:

* ``346ab80``: the partition's flow step is keyed without the ECO stage's scripts, which it does
  not read, and the ECO stage's detailed route ends after 40 rounds;
* ``2ebbc31``: the ECO stage pads the cells within 1.5 um of a router violation, not 0.27 um, and
  never a clock-tree buffer; the stage started again from its copy;
* ``a7f6d7d``: a third pass on the partition, sizing only at 60 ps of setup margin;
* ``67ed479``: a last pass that swaps threshold voltages alone (``make group-eco-vt``).

Keys were carried by hand twice, and each time the step's database is the one that an unbroken
run would have built. At ``346ab80`` the partition flow's key was computed by the new formula
from the same inputs. At ``67ed479`` the keys of ``group-flow``, ``group-eco`` and
``group-eco-sizing`` were carried over, since that commit only adds the Vt-only pass, behind its
own flag in the ECO script and as a make target of its own, which those steps do not run; their
databases are those of commits ``50c0149``, ``2ebbc31`` and ``a7f6d7d``.

The partition, pass by pass (setup at SS and hold at FF; "script" is the ECO script's timing on
the flow's extraction, "signoff" the partition's sign-off run):

.. list-table::
   :header-rows: 1

   * - Step
     - Changes
     - Router violations
     - Setup (ps)
     - Hold (ps)
   * - flow (``group-flow``, 4,346 s)
     - 
     - 31, all in the corner below ``u_meta_ram1``'s pin edge (x 125 to 127 um, y 61 to 64 um)
     - -21.9 (script)
     - -8.9 (script)
   * - ECO stage, first try (padding reach 0.27 um), stopped
     - 20 cells padded, 12 hold buffers
     - 3 after 40 rounds; the second pass found no cell to pad and was stopped at 5
     - -74.3 (script, after the first pass's route)
     - -16.6
   * - ECO stage, two passes (``group-eco``)
     - 64 cells padded, 260 nets routed anew; then 12 cells resized
     - 0 after round 10; 0
     - -90.2 (script) after the first pass, +20.2 estimated before the second pass's route,
       -24.3 (signoff) after it, 11 endpoints, all at the crossbar queue's entry clock-gate
       enables
     - +11.5 (signoff)
   * - sizing pass at 60 ps (``group-eco-sizing``)
     - 188 cells resized (39 up, 149 Vt), 202 nets routed anew
     - 0
     - +60.1 estimated, -0.7 (signoff) at one endpoint
     - +11.4 (signoff)
   * - Vt pass (``group-eco-vt``)
     - 19 Vt swaps, no net routed anew by the ECO; the router's first round found 228
       violations at the swapped cells and cleared them in three rounds
     - 0
     - +13.4 with the extracted wires read again (script)
     - +11.4 (script)

The partition's sign-off after the sizing pass (``runs/signoff/rtx_link_group_r3.txt``) passed
25 checks, DRC, LVS, routing, electrical, IR drop, power, gate simulation, bench, coverage and
mutants among them, and failed ``slack`` (-0.7 ps), ``rtl`` and ``record``. ``rtl`` reports the
43 ``arbiter_cell`` registers of ``u_tx_seq`` as differing because it does not pair
``read_cell[66]`` with ``read_link[0]``, which synthesis merged: both load ``grant_link`` on every
edge. In a scratch copy whose RTL keeps only one copy of those two bits, the same layout netlist
passed the comparison (7 of 7 items); ``make tx-seq-link-copy`` proves the two copies equal in the
RTL, and the item stands as a ``tool:`` row in ``signoff/pending``. ``record`` compares with the
figures recorded for ``p23`` on the earlier RTL, and waits for a run that passes.

After the Vt pass, the sign-off step (``runs/signoff/rtx_link_group_r3_vt.txt``) passed 26
checks, setup +14.5 ps at SS and hold +11.4 ps at FF among them, with ``rtl`` open on its row and
``record`` failing on figures that the RTL change moved (busy drops 4,507 against 5,416 recorded
for ``p23``, resyncs skipped 108 against 128) and on the changed figure set. A whole run with
``--record`` on commit ``eb739bb`` (``runs/signoff/rtx_link_group_r3_record.txt``) then gave
``SIGNOFF OPEN``: 26 checks passed and ``rtl`` open, and wrote the figures to
``runs/signoff.csv``.

The top's flow then started on the partition's views of the Vt pass.

.. image:: img/rtx_link_group_route_r3.png

The picture is the partition after the ECO stage's two passes.

Run ``r4``
==========

Started on commit ``ffde961`` on a fresh clone, on the RTL with the register side's kept repeat
(``d2123d3``) and the gap NACK repeat (``4b4b413``). The partition's global route ended with
congestion: after 30 extra iterations four edges of the band between the RAM rows stayed one
track over (M2 37.9% and M4 22.0% used, the router suggesting 6%), and every later step failed
on the missing database. On the same placement, global route with 6% of the M2 and M4 tracks held
back, not 10%, ended with no overflow (a scratch run of that stage alone), and the run was
started again on a fresh build at ``2dfba19`` with that change.

The partition's flow (``group-flow``) took 8,359 s, about twice ``r3``'s, beside CI and
testbench runs on the same machine. Its global route had no overflow (M2 35.4%, M3 36.7%, M4
20.4% used), its setup repair there ended at -23.9 ps at three endpoints (the flow's estimate),
and its detailed route ended after 16 rounds with 182 violations. The ECO stage's first pass
read -67.3 ps of setup and +15.9 ps of hold (script), estimated +3.0 ps after its repair, and
padded 351 cells under the 182 violations.

The flow's route left all its violations in one place (``5_route_drc.rpt``): 180 of 182 lie at
x 124 to 126 um and y 55 to 64 um, on the line of the two east meta RAMs' pin edges and below
u_meta_ram1's read-data pins, 73 shorts, 62 end-of-line keep-outs and 21 spacing violations on M2
to M4 among nets of the credit timer and of link 1's ack-and-replay unit, and some shorts with the
RAM's own obstruction at its corner. The cells are not the densest there: in 6 um bins the band
reads 45 to 60% around that spot and 87 to 92% at x 12 to 30 um, which had no violation. What
differs is the wiring. The channel between u_cell_ram1 and u_meta_ram1 carries the vertical wires
of both RAMs' pins down into the band, link 3's ack-and-replay unit (304 cells) and the credit
timer (262) were placed at the channel's foot, and the nets from link 3's RAMs below cross the
same line. Column 0 has the band under its meta RAMs' pin edge inside its inner-RAM blockage and
had no violation there.

.. image:: img/rtx_link_group_congestion_r4.png

The picture is ``r4``'s routed partition before its ECO stage, with the router's violations
marked (white) at the foot of u_meta_ram1, the upper of the two tall RAMs at the right. Below is
the spot itself (x 112 to 138 um, y 50 to 70 um): the channel at the upper left, u_meta_ram1 at the
upper middle, the band below.

.. image:: img/rtx_link_group_corner_r4.png

The ECO stage's first pass padded 351 cells under the violations and routed 631 nets anew. Its
route came down to 95 violations after 22 rounds, held at 90 for four rounds, reached 36 after
33 and rose to 110 in the next, when the router widened its search, and ended at 60 after 40.
The routes that it found around the spot were long: on the extracted result the credit timer's
``g_link[1].word_slow`` register drove 36.2 fF with 577 ps of slew, and setup read -547.4 ps at
``flag_valid[1]`` (total -17,932 ps, a timing session of the flow's extraction at SS). The second
pass estimated -95.4 ps after its repair, and ``r4`` was stopped there in favour of ``r5``. A scratch detailed route of the same placement with 8% of the M2 and
M4 tracks held back in global route, at 6 threads, read 188 violations after 12 rounds against
205 at 6%, and was stopped.

Run ``r5``
==========

Started on commit ``dfb80fe`` on a fresh clone, beside ``r4``. It adds one soft placement
blockage to the partition's floorplan, over the band's full height from 1.08 um west of the east
meta RAMs' pin edge to 5.4 um east of it, as column 0 has. At placement in a scratch build the 6 um
bins east of the edge fell from 57 to 59% of their area to 36 to 40%, and the cells that left sat
west of it. The partition's global route had no overflow (M2 34.9%, M4 20.0% used) and its setup
repair ended at -10.8 ps at one endpoint, against -23.9 ps at three in ``r4`` (the flow's
estimates, both at the credit timer's ``flag_valid[1]``). Its detailed route ended after 16
rounds with 98 violations, against 182, and 95 of them lie at x 132 to 136 um and y 58 to 65 um:
under the east half of u_meta_ram1, just east of the new blockage, among nets of link 1's
ack-and-replay unit and RX checker and the RAM's read data (24 end-of-line keep-outs and 20
shorts on M2). The blockage moved the spot 8 um east and halved it, so the cause is the density
of link 1's own logic under its meta RAM's south edge as much as the wiring along the pin edge.

The partition's flow (``group-flow``) took 6,499 s. The ECO stage's first pass read -25.2 ps of
setup (total -797.3 ps) and +1.9 ps of hold on the routed partition (the ECO script's timing,
against -67.3 ps and +15.9 ps in ``r4``), estimated +20.5 ps after its repair, padded 225 cells
under the 87 violations of the route's last report and routed their nets anew. Its first round
left 3,781 violations, against 8,380 in ``r4``, and its route ended at 4 after 40 rounds. The
session stopped inside that pass, and the step started again from its copy of the flow's result
and repeated it round for round at the same thread count.

The partition's ECO stage, pass by pass (setup at SS and hold at FF, by the ECO script's timing on
the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Pass
     - Changes
     - Router violations
     - Setup (ps)
     - Hold (ps)
   * - before the ECO stage
     - 
     - 98
     - -25.2 (TNS -797.3)
     - +1.9
   * - first (``group-eco``)
     - 2 long nets split, 26 drivers resized for slew, 55 cells resized, 3 buffers and 4 hold
       buffers, 225 cells padded, 431 nets routed anew
     - 4 after 40 rounds
     - +20.5 estimated before its route, -200.9 after it (TNS -3,031.1)
     - +13.1 after
   * - second, sizing only (``group-eco``)
     - 35 drivers resized for slew, 76 cells resized, 12 cells padded, 139 nets routed anew
     - 2 after 40 rounds, at u_meta_ram1's south-east corner on M4
     - -3.8 estimated before its route, -52.8 after it (TNS -759.6)
     - +13.1
   * - sizing at 60 ps (``group-eco-sizing``)
     - 250 cells resized (74 up, 176 Vt), 12 cells padded, 321 nets routed anew
     - 4 after 40 rounds, at the same corner (three of them M4 against the RAM's own edge)
     - -10.4 estimated before its route, -53.4 after it (TNS -627.8)
     - +12.9
   * - Vt pass (``group-eco-vt``)
     - three rounds of Vt swaps moved the total to -593.7 ps and the worst not at all; 9 cells
       resized for slew, 6 padded, 16 nets routed anew
     - 575 in its route's first round
     - -53.4 with the extracted wires before its route
     - +12.9

Each pass's route took back more than its repair had gained: the nets that it routed anew around
the corner came out longer than the estimate, and the sizing pass could not reach its 60 ps
margin before its route. After the second pass the worst endpoints were the eight clock-gate enables of the crossbar
queue's entries (-43.96 to -52.8 ps), as in ``r3``, then the queue's counts and write slots and
link 1's RX checker. The worst path starts at ``u_rx_classify`` (x 145 um), runs to the crossbar
queue's logic at the west edge (x 17 um), back through link 3's RX checker (x 70 um) and west
again to the gate (x 6 um), with some 230 ps in wires; the last wire, from a BUFx10 at x 70 um to
eight loads at x 6 to 16 um, reaches them with 208 ps of slew and takes 69 ps (a timing session
of the step's copy of the database, with its extraction, at SS). The gate's clock pin is 82 ps
earlier than the register that starts the path. In a timing session of the sizing pass's result,
a BUFx2 in front of each of the eight gates' clock pins took the gates' enables up by about 19 ps,
and the worst endpoint became the queue's write slot and count registers at -36.2 ps, which the
same logic feeds: delaying the gates does not close the partition, the cone's wires do.

The flow's own route had left 95 of its 98 violations at x 132 to 136 um and y 58 to 65 um, 61
of them in the 4 um square below u_meta_ram1's south-east corner, where wiring down the RAM's
east side into the band meets the band's own. The ECO stage's last violations sat at the same
corner.

The Vt pass's route held at 12 violations, up from 4, and ``r5`` was stopped in it. ``signoff
run signoff/rtx_link_group.toml -j 8`` on the sizing pass's result (the step's copy at the Vt
pass's start, read from a second checkout; ``runs/signoff/rtx_link_group_r5_sizing.txt``) gives
``SIGNOFF FAIL`` with 22 checks passed: ``slack`` misses by 53.4 ps (23 of 9,770 endpoints),
``routing`` has the four violations at the corner, ``lvs`` the one short among them, and
``electrical`` 12 pins over the 320 ps slew limit, all in link 1's RX checker, behind drivers
that the ECO script's slew step could not enlarge further; ``record`` fails on those figures and on
the busy drops that the gap NACK repeat changed (2,899 against 4,507). Bench, gate simulation,
coverage, mutants, equivalence, DRC, IR drop and power pass on the current RTL, and ``rtl`` is
open on its row.

A scratch flow of the partition (commit ``0c87bf1`` with the soft blockage carried across the
whole width of the meta RAM and 2.7 um beyond its east edge, 6 threads, beside the ECO stage)
ended its global route with no overflow (M2 35.5%, M4 20.2% used) and -16.2 ps at two endpoints
(the flow's estimate), and its detailed route with 3 violations after 16 rounds, against 98 in
``r5`` (rounds 4 to 9: 270, 131, 70, 47, 38, 38, against 567, 306, 281, 252, 222, 203). The
three are shorts at u_cell_ram1's east pins on M4, none at the meta RAM. A timing session of its
routed result with the flow's extraction at SS read -43.0 ps (TNS -753.1), against -25.2 ps for
``r5``'s route: the worst path ran from the TX sequencer's ``read_pointer[7]`` through a BUFx24
that drives 131 loads (105 fF, 429 ps of slew at the far pin, 143 ps of wire) to
``read_cell[40]``, then came the crossbar queue's entry clock-gate enables at -16.3 to -36.5 ps.
The ECO stage's slew and timing repair take such nets in its first pass; with three violations
it pads few cells and routes few nets anew. A second
scratch build that gave the flow's setup repair a margin of 40 ps (``SETUP_SLACK_MARGIN``, then
the tree step's setup and hold repair apart) left 3,854 hold misses at the tree step, where the
hold repair stopped at -6.3 ps on a scan enable and kept 4 of its buffers, and was stopped. The
blockage went into the floorplan at ``85a3b13``, and run ``r6`` was started on it.

.. image:: img/rtx_link_group_route_r6try.png

The picture is the scratch flow's routed partition (``make flow-images`` with
``RTX_IMAGE_STAGE=6_final`` in its build), with signal nets hidden: the cells and fill in grey,
the eight RAMs, and the band between the RAM rows.

Run ``r6``
==========

Started on commit ``85a3b13`` on a fresh clone, on the RTL of ``4b4b413``, with the band kept free
of logic under the whole of u_meta_ram1 and 2.7 um beyond its east edge (record of ``r5``).

The partition's flow (``group-flow``) took 6,242 s at 8 threads and repeated the scratch flow
stage for stage: the same global route (no overflow, -16.2 ps after its repair) and, at 8 threads
against 6, the same counts in each of the detailed route's 16 rounds, ending at 3 violations. The
ECO stage's first pass read -43.0 ps of setup (TNS -602.7) and +17.8 ps of hold on the routed
partition (the ECO script's timing), estimated +20.1 ps after its repair (4 buffers, 58 cells
resized, 27 drivers resized for slew), padded no cell, since none lies within reach of the three
violations at u_cell_ram1's pins, and routed 172 nets anew, against 431 in ``r5``. Its route's first rounds left 2,417, 225, 137,
29 and 17 violations (``r5``: 3,781, 359, 302, 148, 139). The machine that held the run's build
was replaced before the run went on, and its build was lost with it; run ``r7`` started again
from the same commit.

Run ``r7``
==========

Started on a fresh clone of ``9836247`` (the floorplan of ``85a3b13``, RTL of ``4b4b413``), on a
machine that ran the flow in about half of ``r6``'s time. The partition's flow (``group-flow``)
took 3,613 s at 8 threads and repeated ``r6`` stage for stage: global route without overflow
(M2 35.5%, M4 20.2% used) and -16.2 ps after its repair, and the detailed route's 16 rounds
ending at 3 violations at u_cell_ram1's east pins. The run was stopped at the end of that step
and resumed at ``f1a6e9a``, which starts the top's flow on the views of the partition's routed
database (step ``group-views-routed``, 77 s) beside the partition's ECO stage.

The partition's ECO stage, pass by pass (setup at SS and hold at FF, by the ECO script's timing
on the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Pass
     - Changes
     - Router violations
     - Setup (ps)
     - Hold (ps)
   * - before the ECO stage
     - 
     - 3
     - -43.0 (TNS -602.7)
     - +17.8
   * - first (``group-eco``)
     - 27 drivers resized for slew, repair_design and sizing, no cell padded, 174 nets routed
       anew
     - 3 after 34 rounds
     - +20.1 estimated before its route, -101.2 after it (TNS -1,184.5)
     - +17.3
   * - second, sizing only (``group-eco``, 3,303 s for both passes)
     - sizing, 87 nets routed anew
     - 0 after 15 rounds
     - -3.8 estimated before its route, -49.9 after it (TNS -514.8)
     - +17.3
   * - sizing at 60 ps (``group-eco-sizing``, 1,252 s)
     - sizing, the clock-gate lift buffer of the crossbar queue's entries from BUFx16f to BUFx4,
       309 nets routed anew
     - 0 after 11 rounds
     - -0.7 estimated before its route, -18.5 after it (TNS -113.7)
     - +13.3
   * - Vt pass (``group-eco-vt``, 875 s)
     - three rounds of Vt swaps between RVT and LVT, no gain; 2 nets routed anew
     - 0
     - -18.7 (TNS -113.9)
     - +13.3

The first pass's estimate was 121 ps kinder than its route. In a timing session of its result
the worst path, from ``u_rx_classify``'s cell queue through the crossbar queue, link 3's or
link 1's RX checker and back to a crossbar-queue entry's clock-gate enable, was the flow's route
but for one 8-load net of the crossbar queue (a BUFx6f at x 70 um to loads at x 8 to 10 um),
which the pass had routed anew and whose wire to the gate's AND3 now took 174 ps against 108 ps.
The ECO script times every net of a resized cell as an ideal wire until it is routed again. A
scratch copy of that pass with the placement estimate read beneath the extracted parasitics
(``estimate_parasitics -placement`` before ``read_spef``), so that such nets get a Steiner
estimate, stopped in ``repair_design`` with EST-0104 (inconsistent parasitics state), and a copy
of the useful-skew step so set up stopped the same way at its first timing read after
``insert_buffer``.

``signoff run signoff/rtx_link_group.toml -j 8`` on the Vt pass's result (step
``group-signoff``; ``runs/signoff/rtx_link_group_r7_vt.txt``) gives ``SIGNOFF FAIL`` with 24
checks passed: ``slack`` misses by 18.3 ps at 9 of 9,768 endpoints (link 0's ``window_full``,
seven enables of the crossbar queue's entry clock gates at -9.8 to -14.9 ps, one bank count of
the queue), ``electrical`` has 9 pins of one TX sequencer net of 131 loads at up to 323.3 ps at
FF behind a BUFx24, the largest drive, against 320 ps, and ``record`` fails on those figures,
on the busy drops that the gap NACK repeat changed (2,899 against 4,507) and on wire length
(249,670 um against 233,710 um). Bench, gate simulation, coverage, mutants, equivalence, LVS,
DRC, routing, IR drop and power pass on the RTL of ``4b4b413``, and ``rtl`` is open on its
``tool:`` row.

Every cell on the nine paths was LVT already. A timing session of that result with the SLVT
Liberty read took setup to +22.0 ps with 13 swaps to SLVT and the extracted wires, hold staying
at +13.3 ps; the 131-load net's driver as SLVT left four pins at 320.0 to 320.4 ps. The step of
``0732c4c`` (``make -f flow/group_eco_slvt.mk group-eco-slvt``) does both and gives that net a
second driver for the 60 loads furthest from the first; on a copy of the result its route ended
clean after six rounds. Two other trials on the same result were dropped: delay buffers at the
missing clock gates' and registers' clock pins (a copy of the ECO stage's useful-skew step that
takes clock gates too) kept six buffers, three of them at gates, and reached -16.5 ps by its
estimate, the others undone by its rule that the worst or the total must improve with hold kept
at 15 ps; and a scratch flow of the
partition with SLVT in its synthesis mapped 29.7% of the cells to SLVT, read -5.8 ps after global
route's repair and was at 37 router violations after 12 rounds when it was stopped.

The top's flow (``top-flow``, beside the ECO stage, on the views of the partition's routed
database) took 7,688 s at 7 threads: global route without overflow (M2 18.4%, M3 17.6% used),
+0.0 ps after its setup repair and 1,572 hold buffers (the flow's estimates), and a detailed route
clean after 7 rounds (1 h 21 min). The run was stopped as the top's ECO stage began and resumed at
``0732c4c``, which keeps every step before the SLVT step.

The SLVT step (``group-eco-slvt``, 722 s) repeated the trial: three rounds of Vt swaps took setup
from -18.3 ps to +21.9 ps by the ECO script's timing with the extracted wires (13 cells to SLVT,
hold +13.3 ps), the 131-load net's BUFx24 became SLVT and read 320.4 ps, and a second BUFx24 took
the 60 loads furthest from the first; the route of the net and the new net ended clean after six
rounds. The final views followed (``group-views``, 80 s). The run was stopped once more at that
point and resumed at ``be923f1``, whose second top ECO pass routes only the nets that it changes;
every step before it was kept.

``signoff run signoff/rtx_link_group.toml -j 8`` on the partition after the SLVT step (step
``group-signoff``) gives ``SIGNOFF FAIL`` with 26 checks passed: setup +17.4 ps at SS, hold
+13.3 ps at FF, no pin over the slew limit, no router or DRC violation, LVS, equivalence, bench,
gate simulation, coverage (100% of lines and branches), mutants (100%, 95% of control mutants),
IR drop 0.89%, power 55.8 mW, clock slew 26.0 ps and skew 67.1 ps by its figures; ``rtl`` is open
on its ``tool:`` row, and ``record`` fails on the busy drops of the gap NACK repeat (2,899 against
4,507) and on wire length (249,683 um against 233,710 um), the two changes that a whole run with
``--record`` is for. That run (``signoff run signoff/rtx_link_group.toml --record -j 8`` on
``be923f1`` from a second checkout whose build folder is the run's) gives ``SIGNOFF OPEN`` with the
same 26 checks and ``rtl`` open on its ``tool:`` row, and wrote the partition's figures to
``runs/signoff.csv`` (``runs/signoff/rtx_link_group_r7_record.txt``).

The top's first ECO pass (``top-eco``, 4,808 s at 7 threads, beside the partition's sign-off and
its recorded run) read -16.0 ps of setup (TNS -73.9) and -11.3 ps of hold on the routed top with
the partition's final views, estimated +20.7 ps and +10.0 ps after its repair (14 drivers resized
for slew, 1,398 nets changed), and routed every signal net anew from its guides: 23,106, 2,912,
2,141, 77, 9, 9 and 0 violations. Its result reads +2.8 ps of setup and -1.0 ps of hold by the
ECO script's timing, with seven long nets of 297 to 392 ps of slew that the second pass splits. The
second pass (``top-eco-2``, routing only the nets that it changes) estimated +20.5 ps and +10.0
ps after its repair and changed 285 nets; its route left 1,506, 561, 541 and 0 violations, and
its final report and GDS were being written when the machine that held the run's build was
replaced. The build was lost with it, before the top's sign-off, the ECO revision, the hand-off
views and the own checks, and run ``r8`` started again.

Run ``r8``
==========

Started on a fresh clone of ``45fe755``, whose steps are those of ``r7``'s last resume (RTL of
``4b4b413``), on a machine of 15 cores, with the whole chain in one run.


The partition's flow (``group-flow``) took 4,388 s at 8 threads and repeated ``r7`` stage for
stage: global route without overflow (M2 35.5%, M4 20.2% used) and -16.2 ps after its repair, and
the detailed route's 16 rounds ending at 3 violations. The top's flow then started on the views
of the routed partition (``group-views-routed``, 112 s), beside the partition's ECO stage.

The partition's ECO stage repeated ``r7``'s pass for pass, with the same estimates, the same
nets routed anew and the same router counts (``group-eco`` 4,040 s for both passes,
``group-eco-sizing`` 1,390 s, ``group-eco-vt`` 787 s at -18.7 ps, ``group-eco-slvt`` 900 s,
``group-views`` 117 s). The top's flow (``top-flow``, 7,840 s at 7 threads, beside that stage)
repeated ``r7``'s too: global route without overflow (M2 18.4%, M3 17.6% used), 1,572 hold
buffers at global route, and a detailed route clean after 7 rounds.

``signoff run signoff/rtx_link_group.toml -j 8`` on the partition after the SLVT step (step
``group-signoff``, 1,762 s; ``runs/signoff/rtx_link_group_r8.txt``) gives ``SIGNOFF OPEN`` with
27 checks passed, ``record`` among them (22 figures within their bounds of ``r7``'s recorded
run: setup +17.4 ps at SS, hold +13.3 ps at FF, wire length 249,680 um, power 55.77 mW), and
``rtl`` open on its ``tool:`` row (44 of 4,770 registers, the TX sequencer's merged link copy).

``signoff run signoff/rtx_top.toml -j 6`` on copies of the top after its flow, before its ECO
passes, with the partition's final views and GDS, in a second checkout of ``f0b7928``
(``runs/signoff/rtx_top_r8_before_eco.txt``), read the checks that the ECO passes do not
change. Equivalence, the RTL comparison (7 of 7), crossings, design, structure, grid, routing,
sdc, constrained, exceptions, corners, macros and parasitics pass on the current RTL. The
workload run with the four-bank load fails on the bank rate in RTL and in gate simulation of
both netlists, and ``signoff`` takes the power check's activity from that run, so ``power`` and
``ir`` could not run: those two and the gate simulation were added to ``signoff/pending``.
Setup (-16.0 ps at a queue-manager update-queue clock-gate enable, 10 endpoints), hold (-11.3
ps at FF, 47 endpoints), 42 pins over the slew limit at SS (up to 572 ps, link group 1's TX data
into the top's registers) and one clock pin at 95.9 ps at TT (a register-block event bit)
failed, as the ECO script read them before its first pass; ``record`` failed on the bench
figures that the failing workload run does not give and on 2,764 excepted endpoints against
2,760. ``drc`` and ``lvs`` found the partition cell drawn unlike its final GDS, since the top's
GDS of the flow holds the partition as routed before its ECO stage, and ``levels`` found no
sign-off run of the partition in that build; those three come from the copy.

The top's first ECO pass (``top-eco``, 6,418 s at 7 threads) repeated ``r7``'s: -16.0 ps of
setup and -11.3 ps of hold before it, +20.7 ps and +10.0 ps estimated after its repair (14
drivers resized for slew, 1,398 nets changed), every signal net routed anew to 0 violations after
7 rounds, and +2.8 ps and -1.0 ps after its route. The second pass (``top-eco-2``) again
estimated +20.5 ps and +10.0 ps after its repair, changed 285 nets, and was routing when this
record was written, its first round at 1,506 violations as in ``r7``.
