# gilgit-rtx

The request-grant retransmission and loss-recovery engine of a chassis fabric-interface chip, in
ASAP7 at 900 MHz. It numbers, windows, acknowledges and replays the request and grant cells of
16 fabric links, checks the sequence numbers of the cells it receives, and keeps the credit state
of 8,192 queues in four banks that a background sweep resends to the far end. The block is four
placements of one hardened link-group partition (`rtx_link_group`, eight SRAMs each) and a shared
top (`rtx_top`, four 2048x39 SRAMs): 36 SRAMs in all.

![routed top, run t10 on the RTL of commit b13bd8f, flow of commit c1a1681](runs/img/rtx_top_route_t10.png)

The design is not signed off, and release 1.0 is not declared. This round both levels were
rebuilt from synthesis. The partition of run `p12` routes to 13 router violations, and after its
ECO stage its DRC and layout comparison pass, once a soft blockage keeps logic out of the band
beside each pair's inner RAM, where the earlier route stalled. It fails on the routing rule
misses of its clock trunk's wide wires, on 147.7 ps of setup and 22.4 ps of hold after the ECO
stage, whose 880 hold buffers cost setup, and on 76 ps of clock slew at one leaf. The top of
run `t10`, on the RTL with the fixes of S4, S8 and S9, routes with no router violation, and
`signoff` on it passes every check but size, slack (-9.8 ps of setup, -14.3 ps of hold at FF)
and the slew of link group 2's crossing nets. It was finished on the partition of run `p11`,
because the partition's pins follow its placement and `p12`'s moved. Fixing the partition's pins
in its floorplan comes first in the next round. A recode of the banks' credit counts, proved
equal to the old ones, brings the top's synthesis to 47,587 cells, and `signoff`'s size check
passes on it; no layout has been built from it yet. Review finding S3 (a full return list) is still
open. Every miss is listed below and in `signoff/pending`.

## RTL freeze

The RTL was frozen at commit `d19446f`. Later RTL changes need a reason from a report, a review
or a failing test. Changes since the freeze:

| commit | change | reason |
|---|---|---|
| `0e1da63` | Each block of assertions is armed only once its reset has been seen low, by a flag without a load in synthesis, and the testbench takes grant words only after the core reset pin has been low for eight edges. The netlists do not change. | failing test: the partition's gate-level simulation stopped at the first clock edge from a random start, on an assertion guarded by the reset chain's power-up value |
| `5173526` | A received resync carries its `p` to the bank, which compares it with a per-link count of issued request and grant cells (finding F1). The sweep skips a resync while cells of its link are on their way to the bank, and the partition guards a link and bank while `xb_out` holds one (F2). A role bit lets only the requesting end resync a queue (SR2-1). The sweep issues owed grants (SR2-2). A grant subtracts at most the outstanding count (SR2-6). A link whose init requests go unanswered is marked failed, and a failed link's credit updates defer their grant (SR-5, first half). `xb_out_data` widens from 31 to 43 bits, and the type bits of a grant word are driven without a register. | design review, second round, cases 1, 2, 5 and 6, and the protocol model's findings F1 and F2 |
| `27267e2`, `067f7dc` | `scan_in` and `scan_out` widen to 24 bits: seven `core_clk` chains and one `reg_clk` chain at the top, 1,026 to 1,028 flops each, against about 1,173 in a partition chain. | the top's three core chains held about 2,030 flops each, longer than any partition chain |
| `777da98`, `4e3fc85`, `c596d50` | Each bank keeps a return list of 16 entries (word, link, sum of the discarded request amounts). At a failed link's return each entry is sent as an ordinary request cell carrying the sum, numbered, windowed, replayed and acknowledged like any request, and the link takes no new cell until every list is empty and its crossbar credits are back. The sweep skips a listed word. Nothing changes in the partition, and no port is added. | failing test: `dead_link` with `returns=1`; design review, second round, case 5 and SR2-4, and the review of the repair's first version (findings R1 to R7) |
| `e8dec10`, `2cdd234` | The return list's per-link flags are a flat compare, registered in the bank. The due entry is picked a cycle ahead of the intake, lowest first among links with a crossbar credit, and a discard's add to an entry is written in the cycle after the compute stage. The entries are clock-gated flops read through one shared one-hot port. A clear removes every entry of its word and cancels one in the pipeline. The top's synthesis goes from 62,761 cells and -594 ps of setup slack to 50,856 cells and +236 ps, still 2,856 cells above the size check. | the review of the repair's RTL (findings S1, S2, S5 and S6) |
| `8216a78` | A returned link's hold keeps back only its queue-manager requests and credit updates. A received request on the link reserves a reply credit as on any other link, failed or held, and the link's owed grants are issued during the hold, so `grants_deferred` counts only grants deferred for lack of a reply credit. No port is added. | design review of the return repair's RTL, finding S4 |
| `81107be` | A returned link's hold ends once no bank lists the link and each bank's last repair of it has been numbered. Each bank counts, per link, the credits that were out in the last cycle of its listed flag and counts them down on the link's credit returns, so grants sent after the repairs no longer keep the link held. The banks gain 128 flops, and no port is added. | design review of the return repair's RTL, finding S8 (the hold of S4's fix never ended under steady far-end requests) |
| `befbafc` | A bank's registered repair pick counts a credit of its link that comes back in the same cycle, so a due repair takes the credit ahead of a received request of the link, which the intake takes at its next turn with a reply credit if one is left. The pick is void only in and after a compute stage that can change the list (a discarded request, a clear or a repair), not after every live one. Each bank gains one flop, and no port is added. With S8's count the top's synthesis is 52,621 cells, 48,939 of them neither buffers nor ties (47,271 before). | design review of the return repair's RTL, finding S9 (a far end sending into one bank every third cycle kept that bank's repairs, and the link's hold, waiting until it stopped) |
| `b13bd8f` | Each block's assertions arm only after its reset has been low on two edges in a row, by flags without a load in synthesis. The netlists do not change. | failing test: every run of the top's synthesized netlist failed at seed 2, where a single power-up low of the link group's reset synchronizer armed its credit assertion before the reset pin's low had arrived |
| `0780c0f` | Each bank's per-link crossbar credit count and the hold's repair count are 2-bit thermometer codes, so the repair count's cut to the credits out is an AND and each count moves by shifts. Behaviour at the ports is unchanged: `make bank-equiv` proves the bank equal to that of `efeb1e1` at every port and state-RAM pin by k-induction, for inputs under which no credit comes back that is not out. The top's synthesis goes from 48,939 to 47,587 cells, buffers and ties aside (flow's synthesis, partition as a black box). | `signoff`'s size check: 48,939 cells against 48,000 |

The outlines:

| level | die (um) | area (um2) | goal | utilisation |
|---|---|---|---|---|
| `rtx_link_group` | 154.44 x 108.00 | 16,679 | at most 17,100 | 55% after placement (`p1`) |
| `rtx_top` | 514.08 x 257.04, 2:1 | 132,139 | at most 134,600 | 67% of the free rows after placement (`t5`) |

The sizes are derived in the specification, section Floorplan.

## Targets and results

Runs are named in `runs/runs.rst`. The partition is run `p12` (flow of commit `638f646`, RTL
unchanged since the return repair) and the top run `t10` (RTL of commit `b13bd8f`, with the
fixes of S4, S8 and S9, flow of commit `c1a1681`, built on the partition's tree-stage views of
`p10` and judged with the routed partition of `p11`, which has the same pins). `signoff`
figures come from its whole runs on both, with the testbench of commit `d8ce1ff`; the top's
run was on its routed database before the ECO stage (`runs/signoff/`). Slack is at the slow
corner (SS) with 5% OCV and 33 ps setup uncertainty, hold at the fast corner (FF). Figures from
the flow's own timing are marked so. The top's timing rests on the timing views of `p11`'s
routed partition, not on flat timing.

| target | specification | measured | run, commit |
|---|---|---|---|
| partition setup slack, SS | at least 0 | -37.4 ps (12 of 9,798 endpoints, -103.6 ps in all, the TX sequencer's read pointer to link 1's ack-replay go-back flag) after the ECO stage, `signoff`; -7.1 ps routed, before it (flow's extraction); `p13`: -35.5 ps | `p14`, `91c0461` |
| partition hold slack, FF | at least 0 | +14.7 ps after the ECO stage, `signoff` | `p14`, `91c0461` |
| partition clock, pin to every flop and SRAM, SS | at most 300 ps | mean 218.2 ps, routed, `signoff` (its clocks check passes; the latest sink is not in its summary) | `p14`, `91c0461` |
| partition clock skew, SS and FF | at most 50 ps | 73.0 ps, routed, `signoff`'s skew figure, over the target (`p13`, with the trunk's wide wires: 43.6 ps); port registers within 20.8 ps of the mean at SS | `p14`, `91c0461` |
| partition clock slew, TT | at most 60 ps | 25.2 ps at worst, `signoff` (`p13`: 75.0 ps on one gate's leaf of 31 registers) | `p14`, `91c0461` |
| partition signal slew | at most 320 ps | 18 pins over at SS, up to 432 ps, `signoff` (`p13`: 3, up to 429 ps) | `p14`, `91c0461` |
| partition router violations, DRC, LVS | none | DRC, LVS and the routing check pass, `signoff`; the router ended at one short after round 16 and the ECO stage at none | `p14`, `91c0461` |
| partition static IR drop | at most 1.0% | pass, `signoff` | `p14`, `91c0461` |
| top setup slack, SS | at least 0 | -9.8 ps routed (8 endpoints, `u_bank3/rx_applied_link[3]` to `result_out[4]`), `signoff`, with the partition of `p11` | `t10`, `c1a1681` |
| top hold slack, FF | at least 0 | -14.3 ps routed (21 endpoints, scan inputs into a partition), `signoff` | `t10`, `c1a1681` |
| top signal slew | at most 320 ps | 66 pins over at SS routed, up to 863 ps, at link group 2's crossing nets' port registers, `signoff` | `t10`, `c1a1681` |
| top router violations, routing rules | none | 0 after the fifth round; `signoff`'s routing check passes | `t10`, `c1a1681` |
| top DRC, LVS | none | pass, `signoff` (its deck drew 271 of the die's 1,352 windows); the crossing nets at three times the minimum width clear M6.W.3 and M7.W.3 | `t10`, `c1a1681` |
| top clock: insertion, skew and slew of its own registers | as `signoff`'s clocks check | pass, `signoff` | `t10`, `c1a1681` |
| top pin to each partition clock pin, SS | at most 270 ps | 192.1 to 211.3 ps (flow's estimate at the tree stage) | `t6`, `7d667b8` |
| clock across the hierarchy, every flop and SRAM | at most 595 ps, skew at most 100 ps at SS and FF | 443.3 to 507.1 ps, skew 63.8 ps (SS); skew 67.4 ps (FF), at the tree stage | `t5`, `067f7dc` |
| ECO reserve on queue-manager and link group 3 ports | at least 120 ps of base setup slack | not measured: flat timing has not run on these runs | |
| top static IR drop | at most 2.0%, with each partition's own power | pass, `signoff` | `t10`, `c1a1681` |
| power | about 280 mW at the top (specification) | top 287.1 mW, partition 55.4 mW, `signoff` | `t8c`, `p2` |
| partition die area | at most 17,100 um2 | 16,680 um2, `signoff`'s goal passes | `p14` |
| top die area | at most 134,600 um2 | 132,139 um2 | `t8c` |
| partition utilisation | 53% | 55% after placement (cells and SRAMs over the core) | `p1` |
| partition cells at synthesis | about 24,000 (requirements' estimate) | 30,835 | `p2` |
| top's own cells at synthesis | about 16,000 (requirements' estimate); at most 48,000 buffers and ties aside, by the size check | 47,587 (51,112 with them) on the current RTL, with the banks' thermometer counts; `signoff`'s size check passes on it. 48,939 for run `t10`'s RTL | synthesis of `5361088` on `p12`'s views; `t10` |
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
| gate simulation | every run on the synthesized and the layout netlist | top: all 24 items pass on `t10`'s netlists; partition: all 24 pass on `p12`'s | `t10`, `p12` |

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
- The top's route on the RTL with the fixes of S4, S8 and S9 (run `t10`): global route without
  overflow once the east strip keeps half of its tracks (`runs/top-closure.rst`), and detailed
  route clean in five rounds.
- On the routed top `signoff` passes 25 checks, DRC, the layout comparison, routing, the RTL
  comparison, gate simulation, clocks, IR drop and power among them; it fails on size, slack,
  electrical, levels and record.
- On the routed partition (run `p12`) `signoff`'s DRC, layout comparison, RTL comparison, gate
  simulation, IR drop, bench, coverage and mutants pass.
- The partition's abstract, obstructed from M1 to M5 except its pins, and its timing views written
  one corner a session, without a driving cell.
- ECO stages on the routed databases of both levels (`make group-eco`, `make top-eco`), the ECO
  revision's script and sign-off configuration (`make eco`, `signoff/rtx_top_eco.toml`), its exit
  checks, and the hand-off targets (`make handoff`). Each own check has a self-test that passes
  only when the check fails on a broken input.
- CI: `.ci/run` on a fresh clone of commit `f9e9097`, with an empty build folder and an empty
  `HOME`, passed all 8 steps in 1,100 s (18 min 20 s), with the top's ECO stage running beside it
  on 7 threads. The top's function checks (bench, coverage and mutants at 3 jobs) set the time.
  It was 65 minutes on `972b945`, before the testbench's compile was cut from ten minutes to 1.5
  (record CI, bench compile time).

Open, each listed in `signoff/pending` where `signoff` or an own check judges it:
- Review finding S3 (design review, the return repair's RTL): a bank's list of 16 words can fill
  under ordinary load, and a word that finds it full is not repaired before new traffic. A walk
  over the returned link's words, sending resyncs during the hold, was ruled out: a resync is
  dropped whenever the far end has numbered a cell of its own on the link, its owed grants among
  them, and resyncs are not acknowledged. A repair that asks the far end for its count (a query
  and a report, accepted only in order) is the candidate. It changes the cell format and both
  levels, and is not built.
- The top's layout (run `t10`) is of the RTL before the banks' thermometer counts, whose
  synthesis passes the size check (47,587 cells against 48,000). The next top run is on them.
  On the recoded banks the bench, coverage and mutants pass (CI on `f9e9097`, survivors 2 and 93
  as before); gate simulation has not run on them yet.
- The partition's detailed route (run `p12`) ends at 13 violations and its ECO stage at one,
  with DRC and LVS clean, once a soft blockage keeps logic out of the band beside each pair's
  inner RAM, where `p2`'s spot and `p11`'s 442 violations lay (`runs/partition-closure.rst`).
  `signoff`'s routing check still finds 107 rule misses, all but one on the clock trunk, spine
  and tap nets, whose rule of three times the minimum width must also take the LEF's spacing for
  that width.
- The partition's pins follow its placement, so `p12`'s pins differ from those that the top of
  run `t10` was built on, and `t10` was finished on `p11` (same pins as its views, 442 router
  violations). The pins must be fixed in the floorplan before the next pair of runs.
- Timing and slew at both levels (targets table). In the partition (`p12`) the ECO stage's 880
  hold buffers on the routed database lengthened the tx sequencer's read-pointer nets and took
  setup from -39.5 ps to -147.7 ps; hold should be repaired at the global route instead. The
  top (`t10`) misses by 9.8 ps of setup and 14.3 ps of hold before its ECO stage, and the slew
  of link group 2's crossing nets, which cross link group 3 with no room for a repeater, is up
  to 863 ps; the crossing buffer placed level with its port did not shorten it.
- The partition's clock trunk and spine nets, at three times the minimum width, keep the rule's
  own spacing, which is less than the LEF's spacing for that width (107 routing-rule misses in
  `p12`, all but one on those nets).
- Flat timing across the hierarchy with the ECO reserve, and the clock across the hierarchy, have
  not run on these runs. The ECO revision, hand-off views and release 1.0 wait for a signed-off
  base.
- The top's ECO stage on `t10` (with `p11`'s views: 58 slew buffers, 479 hold buffers and 1,248
  nets rerouted, +20.6 ps of setup and +10.0 ps of hold by the flow's estimate before routing)
  was still in its detailed route, at 3,340 violations after the first round, when this was
  written, so no figure comes from it.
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
