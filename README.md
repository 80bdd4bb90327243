# gilgit-rtx

The request-grant retransmission and loss-recovery engine of a chassis fabric-interface chip, in
ASAP7 at 900 MHz. It numbers, windows, acknowledges and replays the request and grant cells of
16 fabric links, checks the sequence numbers of the cells it receives, and keeps the credit state
of 8,192 queues in four banks that a background sweep resends to the far end. The block is four
placements of one hardened link-group partition (`rtx_link_group`, eight SRAMs each) and a shared
top (`rtx_top`, four 2048x39 SRAMs): 36 SRAMs in all.

![routed top, run t11 on the RTL of commit 0780c0f, flow of commit 116c757](runs/img/rtx_top_route_t11.png)

The design is not signed off, and release 1.0 is not declared. This round the partition's pins
were fixed in its floorplan, so that the top no longer depends on each placement of the
partition, and both levels were rebuilt. The partition of run `p14` passes 26 of `signoff`'s
checks, its routing rules, DRC, LVS, clocks and hold among them, once its clock trunk keeps the
minimum width and a lifted clock gate no longer loads a spine; it fails on 37.4 ps of setup at 12
endpoints and on the slew of 18 pins, and its clock skew (82.3 ps at SS by the own check) is over
the specification's 50 ps. The top of run `t11`, on the RTL with the banks' thermometer counts
(its synthesis passes the size check), routes with no router violation, and `signoff` on it
before any ECO stage, with `p14`'s partition, passes 26 checks, size, DRC, LVS, routing, clocks,
the RTL comparison and gate simulation among them. It fails on 18.8 ps of setup, 12.1 ps of hold
at FF and the slew of the nets that cross a partition, which the global router keeps on M2 and M3
in the channels. Flat timing finds a scan input's long net into link group 3 (-133.0 ps) and
`qm_gnt_ready`'s ECO reserve short (41.8 ps of 120). Review finding S3 (a full return list) is
still open. Every miss is listed below and in `signoff/pending`.

## Targets and results

Runs are named in `runs/runs.rst`. The partition is run `p14` (flow of commit `91c0461`, on the
placement of `p13`, flow of `116c757`; RTL unchanged since the return repair) and the top run
`t11` (RTL of commit `0780c0f`, flow of commit `116c757`, built on the partition views of `p12`,
whose pins `p14` keeps, and judged with `p14`'s routed partition and views). `signoff` figures
come from its whole runs on both, with the testbench of commit `82aca1a`; the top's run was on its
routed database before any ECO stage (`runs/signoff/`). Slack is at the slow corner (SS) with 5%
OCV and 33 ps setup uncertainty, hold at the fast corner (FF). Figures from the flow's own timing
are marked so. The top's timing rests on the timing views of `p14`'s routed partition, not on
flat timing.

| target | specification | measured | run, commit |
|---|---|---|---|
| partition setup slack, SS | at least 0 | -37.4 ps (12 of 9,798 endpoints, -103.6 ps in all, the TX sequencer's read pointer to link 1's ack-replay go-back flag) after the ECO stage, `signoff`; -7.1 ps routed, before it (flow's extraction); `p13`: -35.5 ps | `p14`, `91c0461` |
| partition hold slack, FF | at least 0 | +14.7 ps after the ECO stage, `signoff` | `p14`, `91c0461` |
| partition clock, pin to every flop and SRAM, SS | at most 300 ps | mean 218.2 ps, routed, `signoff` (its clocks check passes; the latest sink is not in its summary) | `p14`, `91c0461` |
| partition clock skew, SS and FF | at most 50 ps | 82.3 ps at SS and 51.8 ps at FF inside each copy, `make clock-tree-check` on the routed levels; `signoff`'s skew figure 73.0 ps (`p13`, with the trunk's wide wires: 43.6 ps) | `p14`, `91c0461` |
| partition clock slew, TT | at most 60 ps | 25.2 ps at worst, `signoff` (`p13`: 75.0 ps on one gate's leaf of 31 registers) | `p14`, `91c0461` |
| partition signal slew | at most 320 ps | 18 pins over at SS, up to 432 ps, `signoff` (`p13`: 3, up to 429 ps) | `p14`, `91c0461` |
| partition router violations, DRC, LVS | none | DRC, LVS and the routing check pass, `signoff`; the router ended at one short after round 16 and the ECO stage at none | `p14`, `91c0461` |
| partition static IR drop | at most 1.0% | pass, `signoff` | `p14`, `91c0461` |
| top setup slack, SS | at least 0 | -18.8 ps routed (12 of 20,210 endpoints, `link_failed[15]` to a queue-manager update queue's clock-gate enable), `signoff`, before any ECO stage, with the partition of `p14` | `t11`, `116c757` |
| top hold slack, FF | at least 0 | -12.1 ps routed (100 endpoints, bank 0's state RAM write data), `signoff` | `t11`, `116c757` |
| top signal slew | at most 320 ps | 50 pins over at SS routed, up to 1,154 ps, on link groups 1 and 2's crossing nets, which run on M2 and M3 in the channels, `signoff` (`t10`: 66, up to 863 ps) | `t11`, `116c757` |
| top router violations, routing rules | none | 0 after the sixth round; `signoff`'s routing check passes | `t11`, `116c757` |
| top DRC, LVS | none | pass, `signoff` (its deck drew 271 of the die's 1,352 windows) | `t11`, `116c757` |
| top clock: insertion, skew and slew of its own registers | as `signoff`'s clocks check | pass, `signoff` | `t11`, `116c757` |
| top pin to each partition clock pin, SS | at most 270 ps | 201.5 to 214.0 ps (flow's estimate at the tree stage) | `t11`, `116c757` |
| clock across the hierarchy, every flop and SRAM | at most 595 ps, skew at most 100 ps at SS and FF | 507.8 ps, skew 102.9 ps at SS (misses); 332.7 ps, skew 79.5 ps at FF, `make clock-tree-check` on the routed levels | `t11` with `p14` |
| ECO reserve on queue-manager and link group 3 ports | at least 120 ps of base setup slack | queue-manager inputs 308.5 ps, outputs 363.7 ps, `qm_gnt_ready` 41.8 ps (misses); link group 3 inputs 285.8 ps, outputs 389.7 ps, `make flat-timing` at SS | `t11` with `p14` |
| top static IR drop | at most 2.0%, with each partition's own power | pass, `signoff` | `t11`, `116c757` |
| power | about 280 mW at the top (specification) | top 289.5 mW, partition 55.9 mW, `signoff` | `t11`, `p14` |
| partition die area | at most 17,100 um2 | 16,680 um2, `signoff`'s goal passes | `p14` |
| top die area | at most 134,600 um2 | 132,140 um2, `signoff`'s goal passes | `t11` |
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
| gate simulation | every run on the synthesized and the layout netlist | top: all 24 items pass on `t11`'s netlists (RTL with the banks' thermometer counts); partition: all 24 pass on `p14`'s | `t11`, `p14` |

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
- The top's route on the RTL with the banks' thermometer counts (run `t11`): global route without
  overflow in 2 min 40 s, detailed route clean in six rounds (`runs/top-closure.rst`).
- On the routed top (run `t11`, partition of `p14`) `signoff` passes size, the layout
  comparison, routing, the RTL comparison, gate simulation, clocks, IR drop and power among
  others, DRC too; it fails on slack, electrical, levels and record.
- The partition's pins are fixed in its floorplan (`flow/rtx_link_group/pins.tcl`, generated
  from run `p12`'s pin placement), so the top reads the same pins from every partition run.
- On the routed partition (run `p14`) `signoff`'s routing rules, DRC, layout comparison, clocks,
  hold, RTL comparison, gate simulation, IR drop, bench, coverage and mutants pass, 26 checks in
  all.
- The partition's abstract, obstructed from M1 to M5 except its pins, and its timing views written
  one corner a session, without a driving cell.
- ECO stages on the routed databases of both levels (`make group-eco`, `make top-eco`), the ECO
  revision's script and sign-off configuration (`make eco`, `signoff/rtx_top_eco.toml`), its exit
  checks, and the hand-off targets (`make handoff`). Each own check has a self-test that passes
  only when the check fails on a broken input.
- CI: `.ci/run` on a fresh clone of commit `2c40f0d`, with an empty build folder and an empty
  `HOME`, passed all 8 steps in 14 min 37 s, beside the own timing checks (on `f9e9097`: 18 min
  20 s, beside a 7-thread run). It was 65 minutes on `972b945`, before the testbench's compile
  was cut from ten minutes to 1.5 (record CI, bench compile time).

Open, each listed in `signoff/pending` where `signoff` or an own check judges it:
- Review finding S3 (design review, the return repair's RTL): a bank's list of 16 words can fill
  under ordinary load, and a word that finds it full is not repaired before new traffic. A walk
  over the returned link's words, sending resyncs during the hold, was ruled out: a resync is
  dropped whenever the far end has numbered a cell of its own on the link, its owed grants among
  them, and resyncs are not acknowledged. A repair that asks the far end for its count (a query
  and a report, accepted only in order) is the candidate. It changes the cell format and both
  levels, and is not built.
- Partition timing and slew (run `p14`): setup misses by 37.4 ps at 12 endpoints and 18 pins
  are over the slew limit, up to 432 ps. The routed database read -7.1 ps by the flow's
  extraction before the ECO stage; every net the stage touches is routed anew, and through the
  band between the RAM rows such a net can come out 60 um long at 137 ps. The flow's extraction
  and `signoff`'s disagree after the stage (`p13`: -159.2 ps against -35.5 ps), so the stage
  repairs the wrong paths (`runs/partition-closure.rst`).
- The partition's clock skew: 82.3 ps at SS inside each copy by `make clock-tree-check`, and
  73.0 ps in `signoff`'s figure for `p14`, against the specification's 50 ps; `p13`, whose trunk
  had wide wires that broke the routing rules, read 43.6 ps. `signoff`'s clocks check, which
  judges port skew, passes.
- The top (run `t11`, before any ECO stage) misses by 18.8 ps of setup and 12.1 ps of hold at
  FF, and the nets that cross a partition reach 1,154 ps of slew: their crossing buffers now stay
  level with their ports, but the global router keeps most of them on M2 and M3 in the channels
  between the partitions instead of on M6 or M7 over them (`runs/top-closure.rst`). Their rule of
  three times the width is the cause: a global route from `t11`'s tree stage without it puts 114
  of link group 2's 136 crossing nets and 108 of link group 1's on M6 or M7 (with it: 19 and 24),
  so the rule is taken out for the next top run; the slew this gives is not yet measured. The
  top's ECO stage has not run on `t11`.
- The top's tree in `t11` was balanced to `p13`'s clock insertion (230.1 ps from the partition's
  pin), given on make's command line, and its timing read with `p14`'s views; `make` balances the
  top to the insertion of the partition that it builds.
- Flat timing across the hierarchy (`make flat-timing` on `t11` with `p14`) fails: -133.0 ps of
  setup at SS from `scan_in[13]` into link group 3, whose top net takes 436 ps, and -12.1 ps of
  hold at FF; the ECO reserve of `qm_gnt_ready` is 41.8 ps against 120; the clock across the
  hierarchy has 102.9 ps of skew at SS against 100 (`runs/top-closure.rst`).
- The ECO revision, hand-off views and release 1.0 wait for a signed-off base.
- `make signoff` has not been run whole from a clean checkout on this flow.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs `signoff` on both levels (lock, design, bench, coverage, mutants), the partition's
flow through global placement with its floorplan check, the partition's timing views, the top's
synthesis on them, and `signoff run --early` on both levels, and ends with a count of passed and
failed steps. The goals are judged only by whole runs, because the locked die-area goal
needs a layout, which CI's function lane does not have.

    make signoff

rebuilds both levels to GDS (the partition, its ECO stage, its final timing views one corner a
run, then the top and its ECO stage), runs `signoff` on each, builds the top's ECO revision on a copy of the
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
| `make group-final`, `make group-eco`, `make top-final`, `make top-eco` | each level to GDS, and each level's ECO stage on its routed database |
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
