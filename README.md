# gilgit-rtx

The request-grant retransmission and loss-recovery engine of a chassis fabric-interface chip, in
ASAP7 at 900 MHz. It numbers, windows, acknowledges and replays the request and grant cells of
16 fabric links, checks the sequence numbers of the cells it receives, and keeps the credit state
of 8,192 queues in four banks that a background sweep resends to the far end. The block is four
placements of one hardened link-group partition (`rtx_link_group`, eight SRAMs each) and a shared
top (`rtx_top`, four 2048x39 SRAMs): 36 SRAMs in all.

![routed link-group partition](runs/img/rtx_link_group_route.png)

![routed top](runs/img/rtx_top_route.png)

The design is not signed off. Both levels are routed to GDS with no router violation, and
`signoff` has run whole on each. The partition, after an ECO on its routed database, is open
only on one SRAM clock net that the ECO left unrouted (`SIGNOFF OPEN`: 24 checks pass; routing,
LVS and parasitics are open on that net). The top's first whole run passes 22 checks, DRC among
them, and fails on setup (-190 ps), hold, signal and clock slew, the comparison of its netlist
with the RTL, its partition abstract, two shorts, levels and the record; its IR drop read 6.2% in
the run that counted the partitions' power. The project's own checks pass on scan shift, the
four-state reset, utilisation and the Vt mix, and fail on flat timing and on clock insertion and
skew across the hierarchy. Each miss is listed below and in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit `d19446f`, and the freeze is declared by the commit that adds this
section. Later RTL changes need a reason from a report, a review or a failing test. Two review
cases stay open against it (below), and their fixes are such later changes.

Changes since the freeze:
- `0e1da63`, for a failing test: the partition's gate-level simulation stopped at the first clock
  edge from one random start and from all ones, on the top RTL's FIFO overflow assertion. Every
  block of assertions was guarded by the synchronised reset, which itself holds a power-up value
  for the reset chain's first edges. Each block is now armed only once its reset has been seen
  low, by a flag that has no load in synthesis, so the netlists do not change. The testbench in
  the same commit takes grant words only once the core reset pin has been low for eight edges.

The outlines that the freeze fixes:

| level | die (um) | core (um) | figure |
|---|---|---|---|
| `rtx_link_group` | 154.44 x 108.00 | 150.12 x 103.68 | 53.2% utilisation after placement, cells and macros over the core (run `base-160`) |
| `rtx_top` | 514.08 x 257.04, 2:1 | 509.76 x 252.72 | four partitions in a 2x2 block with 10 um channels, the 2048x39 strips and the top's logic in the west; 66.3% of the free rows after placement (run `top-160`) |

The sizes are derived in the specification, section Floorplan.

## Targets and results

The partition's layout figures come from run `adj-eco` (run `adj`, made with the flow of commit
`5a63a99`, then the ECO stage in three passes, `runs/partition-eco.rst`), and the top's from run
`top-route` on the same flow, with the partition of the ECO's second pass; the README's commit
holds the ECO script and the records. Earlier runs are named with their commits in
`runs/runs.rst`. Testbench, coverage and mutant figures come from the RTL and testbench of
`0e1da63`. Slack is at the slow corner with 5% OCV and 33 ps setup uncertainty; hold is the worst
corner's.

| target | specification | measured | run |
|---|---|---|---|
| partition setup slack, func, SS | at least 0 | +7.6 ps | `adj-eco`, `signoff` |
| partition hold slack | at least 0 | +3.5 ps (FF) | `adj-eco`, `signoff` |
| partition clock insertion, clock pin to flops and SRAMs | at most 300 ps | 246 ps by `signoff`'s clock latency; 318.9 ps to the latest sink, mean 237.6 ps, in flat timing (SS) | `adj-eco`, `signoff` and own check |
| partition clock skew | at most 50 ps of the 100 ps | 103 ps (SS) | `adj-eco`, `signoff` |
| top setup slack, func, SS | at least 0 | -190 ps, 294 of 13,180 endpoints (TNS -13.2 ns) | `top-route`, `signoff` |
| top hold slack | at least 0 | -13.6 ps (FF), 45 endpoints | `top-route`, `signoff` |
| flat setup and hold across the hierarchy, SS | at least 0 | setup -190.2 ps (SS), hold +0.5 ps (SS) and -13.6 ps (FF) | `top-route` with `adj-eco`, own check |
| clock insertion and skew across the hierarchy | at most 595 ps and 100 ps | core_clk 439.6 to 679.8 ps at SS, skew 240.2 ps; partition pins at 323.5 to 341.5 ps against a 270 ps share | `top-route` with `adj-eco`, own check |
| partition static IR drop | at most 1.0% | 0.34% (2.4 mV) | `adj-eco`, `signoff` |
| top static IR drop | at most 2.0% | 6.2% (43.6 mV) at link group 1 | `top-route`, first whole `signoff` run |
| partition utilisation | 53% | 54.4% (cells and SRAMs over the core) | `adj-eco`, own check |
| router violations and DRC | none | 0 and 0 at both levels; one SRAM clock net of the partition unrouted | `adj-eco`, `top-route`, `signoff` |
| partition power at the workload | | 55.7 mW, 48.4 mW of it in the SRAMs | `adj-eco`, `signoff` |
| partition cells at synthesis | about 24,000 | 29,783 (24% over) | `adj` |
| top's own cells at synthesis | about 16,000 | 31,128 (95% over) | `top-route` |
| SLVT share of cells | at most 32% | 0% of 170,518 cells (RVT 79.4%, LVT 20.6%) | `top-route` with `adj-eco`, own check |
| window entries per link | 160 to 256 | 160 | |
| TX cells a cycle per partition | at least 1.0 | 1.0 | testbench `workload` |
| RX cells a cycle per partition | at least 1.0 | 1.0 | testbench `workload` |
| live updates a cycle per bank, between rounds | at least 0.5 | 0.5 | testbench `workload` |
| live updates a cycle per bank, in a round | at least 15/32 | 0.46875 | testbench `workload` |
| full sweep round | at most 33,000 cycles | 32,833 | testbench `workload` |
| NACK at RX pin to replayed cell at TX pin | at most 10 cycles | 8 | testbench `latency` |
| line and branch coverage, all runs | at least 90% | top 100% and 99.6%, partition 100% and 100% | whole `signoff` run of each level |
| mutants caught, all modules | at least 85% of 30 | top 96.7%, partition 100% | the same runs |
| mutants caught, control logic | at least 70% of 20 | top 85%, partition 95% | the same runs |

## Closed and open

Closed:
- Specification, interface manual, integration notes, the design review table and the
  verification plan (`doc/`).
- Murphi models of the link protocol and of the read-then-write pipelines (`make model`, outside
  CI). Both pass with the rule changes they found switched on.
- RTL of both levels at full size, and the self-checking top-level testbench: every run passes at
  both levels, the locked throughput goals pass, coverage passes at both levels (CI runs it), and
  both levels clear the mutant bars.
- Constraints by mode, synthesis, floorplan, pins, power grid, full scan by the project's own swap
  and stitch (20 chains), and placement of both levels at 1.111 ns.
- The partition's clock tree, power grid, routing and GDS, with the SRAMs' clock pins on the
  register tree, and its first whole `signoff` run. Its scan chains shift in simulation on the
  routed netlist (`runs/partition-route.rst`).
- The top's clock tree, with the partitions' clock pins on a spine of their own, its routing with
  no router violation, and its GDS with the four partition copies (`runs/top-clock.rst`,
  `runs/top-route.rst`).
- An ECO stage on the routed partition (`make group-eco`, `runs/partition-eco.rst`): SRAM clock
  pins on buffers of their own, leaf buffers moved to their registers, slew, setup and hold
  repair, and a resizing pass on the routed result. It mended the partition's setup, clock slew
  and signal slew.
- The project's own checks, each seen to fail once on a bad input: scan shift through every
  chain, the four-state reset check, flat timing across the hierarchy, clock insertion and skew,
  the partition's utilisation and the Vt mix (`runs/own-scan-reset.rst`,
  `runs/own-timing-checks.rst`); their results on the routed levels are in
  `runs/own-routed-checks.rst`. `make signoff` runs both levels to GDS, the partition's ECO,
  `signoff` on each and these checks.

Open, each listed in `signoff/pending` where `signoff` or an own check judges it:
- The partition (`runs/signoff/rtx_link_group.txt`): one SRAM clock net that the ECO created
  (`rtx_ram_clk_0`, about 3 um from its buffer to `u_meta_ram1`) has no wires, so routing, LVS and parasitics are open;
  three ECO passes did not get the global router's incremental mode to take it up, while a full
  global route gives it guides; a route-repair step that uses one is committed with
  `make group-eco`, and its first run had not finished at this commit (`runs/partition-eco.rst`). Its
  clock skew is 103 ps, twice the partition's share, and in flat timing the latest sink is 318.9 ps
  from the partition's pin, over its 300 ps share.
- The top's first whole `signoff` run (`runs/signoff/rtx_top.txt`, run `top-route`):
  - setup -190 ps at 294 of 13,180 endpoints (TNS -13.2 ns), worst in the crossbar's delivery
    queues; hold -13.6 ps at the fast corner at 45 endpoints in the crossbar's arrival queues and
    -5.6 ps on one scan input;
  - signal slew up to 501 ps at the output buffers of 67 ports, and 12 clock-tree buffer inputs
    at 434 to 450 ps behind one BUFx12 whose net spans 130 um; clock slew of 420 ps on two
    registers;
  - static IR drop 6.2% against 2.0%, at link group 1, in the run that counted each partition's
    own power; the recorded run passed it only because the partition's run was absent;
  - the comparison of the final netlist with the RTL: the registers of the banks' `credit_count`
    arrays find no partner, and 1,431 next states and `qm_gnt_data[46]` differ through them; the
    cause has not been found;
  - the top was built on the partition's clock-tree-stage abstract, which differs from the routed
    partition's on nine layers, and the merged GDS has two shorts among top nets in the channel
    between the partition rows. The top's flow is to run again from its floorplan on the final
    partition's views, with a shallower register tree, gated branches balanced at the fast corner,
    and `scan_en` cut in the flow alone (`runs/top-clock.rst`);
  - levels and record: the partition's whole run came after the top's, and the top's run was not
    recorded. Its power figure (58.7 mW) leaves out the partitions for the same reason.
- Across the hierarchy (own checks, `runs/own-routed-checks.rst`): flat setup -190.2 ps at SS and
  hold -13.6 ps at FF; `core_clk` reaches its sinks from 439.6 to 679.8 ps at SS against 595 ps,
  with 240 ps of skew against 100 ps, and the partitions' clock pins at 323 to 342 ps against a
  270 ps share.
- `make signoff` has not been run from a clean checkout, and the ECO's committed full pass has not
  been run (`runs/partition-eco.rst`).
- The resync rule has known counterexamples in the design as built (the protocol model's
  findings F1 and the top's half of F2; the specification, section Link protocol). A link whose
  far end never answers link-init blocks `qm_upd_ready`.
- The partition is about 24% over its planned cell count at the smallest accepted window, and the
  top's own logic about 95% over; the reasons are in the specification, section Levels and units.
  The locked limits give planned sizes of 48,000 and 32,000 cells, twice the requirements' 24,000
  and 16,000, so the sign-off size check does not show this; it stands in `signoff/pending` under
  the project's own key `planned_cells`.
- `qm_gnt_ready` drives the grant skid buffer's load enables straight from its pin, so it is the
  one top input without a port register in front.
- The top's three core scan chains hold about 2,030 flops each, against 1,105 in a partition chain
  and 137 in the `reg_clk` chain, so a scan load takes 2,032 cycles.
- The ECO revision.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs `signoff` on both levels (lock, design, bench, goals, coverage, mutants), the partition's
flow through global placement with its floorplan check, the top's synthesis on the partition's
views, and `signoff run --early` on both levels, and ends with a count of passed and failed steps.

    make signoff

rebuilds both levels to GDS (the partition first, its ECO, then its timing views, one corner a
session, then the top), runs `signoff` whole on each and then the project's own checks, and ends
with a count. It takes several hours and runs outside CI. The own checks also run alone:
`make scan-shift reset-xcheck flat-timing clock-tree-check utilisation-check vt-mix-check`, each
with a `-selftest` target that passes only when the check fails on a broken input.

Other targets: `make model` (the Murphi models; needs Debian's `rumur`), `make bench`,
`make group-final top-final` (each level to GDS, 8 threads). Build folders are under `build/`.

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
| `constraints/` | SDC by level, with the modes selected by `SIGNOFF_MODE` |
| `flow/` | flow configuration and the project's Tcl hooks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | the design descriptions that `signoff` reads |
| `doc/` | specification, interface manual, integration notes, design review, verification plan |
| `runs/` | the table of runs, their records and pictures |
| `scripts/` | CI and sign-off drivers, the floorplan check and the project's own checks |
