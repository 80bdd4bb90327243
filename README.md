# gilgit-rtx

The request-grant retransmission and loss-recovery engine of a chassis fabric-interface chip, in
ASAP7 at 900 MHz. It numbers, windows, acknowledges and replays the request and grant cells of
16 fabric links, checks the sequence numbers of the cells it receives, and keeps the credit state
of 8,192 queues in four banks that a background sweep resends to the far end. The block is four
placements of one hardened link-group partition (`rtx_link_group`, eight SRAMs each) and a shared
top (`rtx_top`, four 2048x39 SRAMs): 36 SRAMs in all.

![routed top, run t12 on the RTL of commit 0780c0f, flow of commit 559434c](runs/img/rtx_top_route_t12.png)

The design is not signed off, and release 1.0 is not declared. This round the partition's clock
gates were cloned where one gate drove a whole bitmap, its ECO stage was rebuilt around a finding
(on a routed database the flow's extraction and `signoff`'s agree, so the stage's large hold
margin was what cost setup), and its sizing passes gained useful skew at the register leaves.
The partition of run `p21` passes 27 of `signoff`'s checks whole, electrical, DRC, LVS, the
routing rules, clocks and hold among them, and misses setup by 4.4 ps at 5 endpoints, on one
28-cell path whose launching register is clocked 52 ps after its capturing one. Its clock skew,
62.9 ps in `signoff`'s figure, is over the specification's 50 ps. The top of run `t12`, rebuilt
with its crossing nets free of their wide rule and with the ECO reserve in the flow's constraints,
routes with no violation in 45 minutes; `signoff` whole on it before its ECO stage, with
`p21`'s partition, passes 25 checks, size, DRC, LVS, routing, IR drop and the RTL comparison
among them, and fails on 15.1 ps of setup, 14.4 ps of hold at FF, the slew of 32 crossing-net
pins (up to 568 ps, from 1,154), the clock slew of one crossbar leaf (67.8 ps at TT), levels and
record. Flat timing agrees with `signoff` and every port group keeps the ECO's 120 ps reserve,
`qm_gnt_ready` among them, and the clock across the hierarchy meets its 595 ps and 100 ps. The
top's ECO stage on `t12` stopped four times on a router error at untouched pins and gave no
result. Review finding S3 (a full return list) is still open. Every miss is listed below and in
`signoff/pending`.

## Targets and results

Runs are named in `runs/runs.rst`. The partition is run `p21`: the placement of `p13` (flow of
`116c757`), the tree of `p15` (flow of `559434c`), the ECO stage of `p16` (`6705f36`) and two
sizing passes, `p19` (`dafa2d2`) and `p21` (`b11673f`); RTL unchanged since the return repair.
The top is run `t12` (RTL of commit `0780c0f`, flow of commit `559434c`, built from synthesis on
`p14`'s views, whose pins `p21` keeps), judged before its ECO stage with `p21`'s routed partition
and views. `signoff` figures come from its whole runs on both, with the testbench of commit
`82aca1a` (`runs/signoff/`). Slack is at the slow corner (SS) with 5% OCV and 33 ps setup
uncertainty, hold at the fast corner (FF). Figures from the flow's own timing are marked so. The
top's `signoff` timing rests on the timing views of `p21`'s routed partition; flat timing on both
netlists gives the same worst slacks.

| target | specification | measured | run, commit |
|---|---|---|---|
| partition setup slack, SS | at least 0 | -4.4 ps (5 of 9,810 endpoints, -13.6 ps in all, the TX sequencer's read pointer to link 3's window-full flag), `signoff` whole; `p14`: -37.4 ps | `p21`, `b11673f` |
| partition hold slack, FF | at least 0 | +8.2 ps, `signoff` | `p21`, `b11673f` |
| partition clock, pin to every flop and SRAM, SS | at most 300 ps | mean 218.5 ps routed, `signoff` (`p16`, the same tree); latest sink 283.3 ps from the port by `signoff`'s parasitics (`p15`) | `p15`, `p16` |
| partition clock skew, SS and FF | at most 50 ps | 67.2 ps from the port at SS by `signoff`'s parasitics (`p15`; `p14`: 82.3 ps); `signoff`'s skew figure 62.9 ps (`p16`; `p14`: 73.0 ps); misses | `p15`, `p16` |
| partition clock slew, TT | at most 60 ps | 24.9 ps at worst, `signoff` | `p16` |
| partition signal slew | at most 320 ps | no pin over, `signoff`'s electrical check passes (`p14`: 18 pins, up to 432 ps) | `p21`, `b11673f` |
| partition router violations, DRC, LVS | none | DRC, LVS and the routing check pass, `signoff`; the ECO's last route ended at no violation | `p21`, `b11673f` |
| partition static IR drop | at most 1.0% | pass, `signoff` | `p21`, `b11673f` |
| top setup slack, SS | at least 0 | -15.1 ps routed (7 of 20,210 endpoints, bank 1's take-link to return-link registers), `signoff`, before the ECO stage, with the partition of `p21` | `t12`, `559434c` |
| top hold slack, FF | at least 0 | -14.4 ps routed (85 endpoints, scan paths into the banks), `signoff` | `t12`, `559434c` |
| top signal slew | at most 320 ps | 32 pins over at SS routed, up to 568 ps, at link groups 1 and 2's `tx_data` port registers, `signoff` (`t11`: 50, up to 1,154 ps) | `t12`, `559434c` |
| top router violations, routing rules | none | 0 after the eighth round (45 min); `signoff`'s routing check passes | `t12`, `559434c` |
| top DRC, LVS | none | pass, `signoff` | `t12`, `559434c` |
| top clock: insertion, skew and slew of its own registers | as `signoff`'s clocks check | clock slew 67.8 ps at TT at 21 pins of one crossbar leaf (limit 60), `signoff`; the rest of the check passes (`t11` passed) | `t12`, `559434c` |
| top pin to each partition clock pin, SS | at most 270 ps | 199.3 to 212.1 ps (flow's estimate at the tree stage) | `t12`, `559434c` |
| clock across the hierarchy, every flop and SRAM | at most 595 ps, skew at most 100 ps at SS and FF | 486.9 ps, skew 94.2 ps at SS; 329.8 ps, skew 74.6 ps at FF (`t11` with `p14`: skew 102.9 ps at SS), `make clock-tree-check` on the routed levels, passes | `t12` with `p21` |
| ECO reserve on queue-manager and link group 3 ports | at least 120 ps of base setup slack | queue-manager inputs 314.3 ps, outputs 354.2 ps, `qm_gnt_ready` 120.0 ps (`t11`: 41.8 ps); link group 3 inputs 316.1 ps, outputs 406.3 ps, `make flat-timing` at SS | `t12` with `p21` |
| top static IR drop | at most 2.0%, with each partition's own power | pass, `signoff` | `t12`, `559434c` |
| power | about 280 mW at the top (specification) | top 289.5 mW, partition 55.9 mW, `signoff` | `t12`, `p21` |
| partition die area | at most 17,100 um2 | 16,680 um2, `signoff`'s goal passes | `p21` |
| top die area | at most 134,600 um2 | 132,140 um2, `signoff`'s goal passes | `t12` |
| partition utilisation | 53% | 55% after placement (cells and SRAMs over the core) | `p1` |
| partition cells at synthesis | about 24,000 (requirements' estimate) | 30,835 | `p2` |
| top's own cells at synthesis | about 16,000 (requirements' estimate); at most 48,000 buffers and ties aside, by the size check | 47,587 (51,112 with them), with the banks' thermometer counts; `signoff`'s size check passes | `t11` (RTL of `0780c0f`) |
| engine cells at synthesis | about 112,000 (requirements' estimate) | 175,961 | `p2`, synthesis of `efeb1e1` |
| scan chains | none longer than a partition chain | top 1,026 to 1,028 flops, partition about 1,173 | `t5`, `067f7dc` |
| window entries per link | 160 to 256 | 160 | |
| TX and RX cells a cycle per partition | at least 1.0 | 1.0 and 1.0 | testbench `workload`, `a2b0948` |
| live updates a cycle per bank, between rounds and in a round | at least 0.5 and 15/32 | 0.5 and 0.46875 | testbench `workload`, `a2b0948` |
| full sweep round | at most 33,000 cycles | 32,833 | testbench `workload`, `a2b0948` |
| NACK at RX pin to replayed cell at TX pin | at most 10 cycles | 8 | testbench `latency`, `a2b0948` |
| testbench runs | all pass | 12 of 12 at both levels | `signoff --only lock,design,bench`, `a2b0948` |
| line and branch coverage | at least 90% | top 99.85% and 99.27% (`972b945`, CI's steps), partition 100% and 100% (`p2`'s `signoff`, `a151c86`) | `signoff --only ...,coverage` |
| mutants caught, all and control | at least 85% and 70% | top 29 of 30 and 19 of 20, survivors 2 and 93 argued (`972b945`, CI's steps); partition 30 of 30 and 19 of 20, survivor 91 argued (`p2`'s `signoff`, `a151c86`) | `signoff --only ...,mutants` |
| gate simulation | every run on the synthesized and the layout netlist | pass on both levels, `signoff` | `t12`, `p21` |

The requirements' cell estimates are compared with the measured counts, unit by unit and with
the reasons, in the specification, section Levels and units. The size check of `signoff` uses a
basis of twice each level's estimate, because synthesis settings alone move a count by about
half.

## Closed and open

Closed:
- Specification, interface manual, integration notes, the design review table and the
  verification plan (`doc/`).
- Murphi models of the link protocol and of the read-then-write pipelines (`make model`, outside
  CI). Both pass with the rules that they found switched on.
- RTL of both levels at full size, with the review's changes and the return repair of a failed
  link with the fixes of S4, S8 and S9 listed under RTL freeze, and the self-checking top-level
  testbench. Every survivor of the mutants draws has a case, seen to fail on a copy of the RTL
  with the change made by hand, except three that the verification plan argues change no result
  the specification fixes (2 and 93 at the top, 91 in the partition).
- Constraints by mode and revision, synthesis, floorplan, pins, power grids, full scan by the
  project's own swap and stitch (24 chains in all, four in each partition and eight of the
  top's own), placement of both levels at 1.111 ns, the partition's designed clock tree with its
  SRAMs on buffers of their own, and the top's designed trunk to the partitions' clock pins and
  its register taps.
- The top's route with the crossing nets on the default rule (run `t12`): global route without
  overflow, detailed route clean in 45 minutes (`runs/top-closure.rst`).
- On the routed top (run `t12` before its ECO stage, partition of `p21`) `signoff` passes 25
  checks, size, the layout comparison, routing, DRC, the RTL comparison, equivalence, gate
  simulation, IR drop and power among them; it fails on slack, clocks, electrical, levels and
  record.
- The ECO reserve: every queue-manager and link group 3 port group keeps at least 120 ps of base
  setup slack by `make flat-timing` on `t12` with `p21`, `qm_gnt_ready` at 120.0 ps; the flow's
  constraints time those ports with the reserve.
- The partition's pins are fixed in its floorplan (`flow/rtx_link_group/pins.tcl`, generated
  from run `p12`'s pin placement), so the top reads the same pins from every partition run.
- On the routed partition (run `p21`) `signoff` passes 27 checks: electrical, the routing rules,
  DRC, the layout comparison, clocks, hold, the RTL comparison, equivalence, gate simulation, IR
  drop, bench, coverage and mutants among them.
- The partition's abstract, obstructed from M1 to M5 except its pins, and its timing views written
  one corner a session, without a driving cell.
- ECO stages on the routed databases of both levels (`make group-eco`, `make top-eco`), the ECO
  revision's script and sign-off configuration (`make eco`, `signoff/rtx_top_eco.toml`), its exit
  checks, and the hand-off targets (`make handoff`). Each own check has a self-test that passes
  only when the check fails on a broken input.
- CI: `.ci/run` on a fresh clone of commit `d6adb4e`, with an empty build folder and an empty
  `HOME`, passed all 8 steps in 17 min 45 s, beside the top's 7-thread ECO stage (on `2c40f0d`:
  14 min 37 s). It was 65 minutes on `972b945`, before the testbench's compile
  was cut from ten minutes to 1.5 (record CI, bench compile time).

Open, each listed in `signoff/pending` where `signoff` or an own check judges it:
- Review finding S3 (design review, the return repair's RTL): a bank's list of 16 words can fill
  under ordinary load, and a word that finds it full is not repaired before new traffic. A walk
  over the returned link's words, sending resyncs during the hold, was ruled out: a resync is
  dropped whenever the far end has numbered a cell of its own on the link, its owed grants among
  them, and resyncs are not acknowledged. A repair that asks the far end for its count (a query
  and a report, accepted only in order) is the candidate. It changes the cell format and both
  levels, and is not built.
- Partition setup (run `p21`): -4.4 ps at 5 endpoints, on one path of 28 cells from the TX
  sequencer's read pointer to link 3's window-full flag, launched below spine 0 at 245 ps and
  captured at 193 ps. The ECO stage now repairs on extracted parasitics that read as `signoff`'s
  do, with a hold margin of its own, and sizing passes with leaf sizing took it from -13.5 to
  -4.4 ps; a further pass moved it by half a picosecond (`p22`). The path needs the clock's
  spread closed (`runs/partition-closure.rst`).
- The partition's clock skew: 62.9 ps in `signoff`'s figure (`p16`; `p14`: 73.0 ps), 67.2 ps
  from the port by `signoff`'s parasitics (`p15`; `p14`: 82.3 ps), against the specification's
  50 ps. Cloning the gates of the received bitmaps brought those registers in; the late sinks
  now sit below two branches of tap 7 whose routed input wires take 58 ps and which the balance,
  reading placement estimates, still delayed. A spine split (`p18`) made the estimate worse and
  was not routed. `signoff`'s clocks check, which judges port skew, passes.
- The top (run `t12`, before its ECO stage) misses by 15.1 ps of setup and 14.4 ps of hold at
  FF; 32 pins of link groups 1 and 2's crossing nets are over the slew limit, up to 568 ps
  (`t11`: 1,154 ps); and one crossbar register leaf has 67.8 ps of clock slew at TT against 60.
  Its ECO stage (slew drivers resized, 14 slew buffers, 794 hold buffers, 1,765 nets routed
  anew) stopped four times on DRT-1231 at pins of untouched nets, each stop costing a new start
  of about 30 minutes, and its fifth attempt was stopped unfinished; no figure comes
  from it. Routing it with every wire destroyed and the guides kept is the next attempt.
- The top's tree in `t12` was balanced to `p14`'s clock insertion (229.9 ps), since it started
  before `p15`; `p21`'s tree is `p15`'s (234.4 ps). Flat timing on `t12` with `p21` gives the
  same worst slacks as `signoff`.
- The ECO revision, hand-off views and release 1.0 wait for a signed-off base.
- `make signoff` has not been run whole from a clean checkout on this flow. Its partition steps
  follow `p21`'s sequence, but `p21` came from databases copied between runs (`p14`'s placement,
  `p15`'s tree, `p16`'s ECO stage), and the ECO script has since changed for Vt swaps and the
  global route's congestion, so a rebuild is not expected to repeat `p21` exactly.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs `signoff` on both levels (lock, design, bench, coverage, mutants), the partition's
flow through global placement with its floorplan check, the partition's timing views, the top's
synthesis on them, and `signoff run --early` on both levels, and ends with a count of passed and
failed steps. The goals are judged only by whole runs, because the locked die-area goal
needs a layout, which CI's function lane does not have.

    make signoff

rebuilds both levels to GDS (the partition, its ECO stage and two sizing passes at 20 and 40 ps
of margin, its final timing views one corner a run, then the top and its ECO stage), runs `signoff` on each, builds the top's ECO revision on a copy of the
routed base and signs it off, writes the hand-off views, and runs the project's own checks and
the ECO's exit checks. It ends with a count of passed and failed steps, takes many hours and runs
outside CI. The own checks also run alone: `make scan-shift reset-xcheck flat-timing
clock-tree-check utilisation-check vt-mix-check` and `make eco-disturbance eco-clock-change
eco-flat-timing`, each with a `-selftest` target that passes only when the check fails on a
broken input.

Other targets:

| target | does |
|---|---|
| `make model` | the Murphi models (Debian's `rumur`) |
| `make bench`, `make mutants` | the testbench and the mutants of both levels |
| `make group-grt`, `make top-grt` | each level through global route, to judge the tree and the route before detailed routing |
| `make group-views GROUP_VIEW_STAGE=4_cts` | the partition's abstract and Liberty views at three corners, of the stage named |
| `make group-final`, `make group-eco`, `make group-eco-sizing`, `make top-final`, `make top-eco` | each level to GDS, each level's ECO stage on its routed database, and one more sizing pass of the partition's (`GROUP_ECO_SETUP_MARGIN`, 40 ps unless given) |
| `make eco` | the top's ECO revision on a copy of the routed base |
| `make handoff` | the hand-off views of the partition and both revisions of the top, under `build/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF by corner and SDC by mode (none are committed) |

Thread counts are pinned (8 for the partition, 7 for the top), so that runs repeat exactly.
Build folders are under `build/`.

## Tools

The project needs, where this machine has them: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, Python 3, and Debian's `rumur` for `make model`.

## Layout

| folder | holds |
|---|---|
| `rtl/` | the RTL, one module per file; sizes in `rtx_pkg` |
| `tb/` | the testbench and its reference model |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and revision, with the modes selected by `SIGNOFF_MODE` |
| `flow/` | flow configuration and the project's Tcl hooks |
| `eco/` | the top's ECO revision and the hand-off targets |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | the design descriptions that `signoff` reads |
| `doc/` | specification, interface manual, integration notes, design review, verification plan |
| `runs/` | the table of runs, their records and pictures |
| `scripts/` | CI and sign-off drivers, the floorplan check and the project's own checks |
