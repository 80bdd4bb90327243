# gilgit-rtx

The request-grant retransmission and loss-recovery engine of a chassis fabric-interface chip, in
ASAP7 at 900 MHz. It numbers, windows, acknowledges and replays the request and grant cells of
16 fabric links, checks the sequence numbers of the cells it receives, and keeps the credit state
of 8,192 queues in four banks that a background sweep resends to the far end. The block is four
placements of one hardened link-group partition (`rtx_link_group`, eight SRAMs each) and a shared
top (`rtx_top`, four 2048x39 SRAMs): 36 SRAMs in all.

![placed top, with the four link-group partitions in the east and the four 2048x39 strips in the west](runs/img/rtx_top_place.png)

The design is not signed off. It is at its trial netlist: RTL, testbench, protocol models,
constraints and both levels placed on their designed floorplans. Routing, the clock tree, GDS and
the sign-off runs of every check are the next work, and so is the ECO revision.

## Targets and results

The RTL behind every figure is that of commit `d19446f`, unchanged since. Placement figures come
from runs `base-160` and `top-160` of the flow configuration in the commit that adds this table,
and testbench figures from the `workload` and `latency` runs on `d19446f` (the mutant figures
from the bench as committed with this table); the records are in
`runs/`. Placement slack is at the slow corner with 5% OCV and 33 ps uncertainty, with ideal
clocks, so it is an estimate until the clock tree is built.

| target | specification | measured | run |
|---|---|---|---|
| partition WNS after placement | within 5% of 1.111 ns (-55 ps) | 0 ps (TNS 0) | `base-160` |
| top WNS after placement | within 5% of 1.111 ns (-55 ps) | -30.3 ps (TNS -96.5) | `top-160` |
| partition utilisation | 53% | 53.2% | `base-160` |
| partition cells at synthesis | about 24,000 | 29,791 (24% over) | `base-160` |
| top's own cells at synthesis | about 16,000 | about 31,100 (95% over) | `top-160` |
| SLVT share of cells | at most 32% | 0% (RVT and LVT only) | `base-160`, `top-160` |
| window entries per link | 160 to 256 | 160 | |
| TX cells a cycle per partition | at least 1.0 | 1.0 | testbench `workload` |
| RX cells a cycle per partition | at least 1.0 | 1.0 | testbench `workload` |
| live updates a cycle per bank, between rounds | at least 0.5 | 0.5 | testbench `workload` |
| live updates a cycle per bank, in a round | at least 15/32 | 0.46875 | testbench `workload` |
| full sweep round | at most 33,000 cycles | 32,833 | testbench `workload` |
| NACK at RX pin to replayed cell at TX pin | at most 10 cycles | 8 | testbench `latency` |
| mutants caught, all modules | at least 85% of 30 | top 96.7%, partition 96.7% | `signoff --only mutants` on each level |
| mutants caught, control logic | at least 70% of 20 | top 85%, partition 95% | the same runs |
| insertion delay, skew, IR drop | 595 ps, 100 ps, 3% per rail | not measured yet | |

## Closed and open

Closed:
- Specification, interface manual, integration notes, the design review table and the
  verification plan (`doc/`).
- Murphi models of the link protocol and of the read-then-write pipelines (`make model`, outside
  CI). Both pass with the rule changes they found switched on.
- RTL of both levels at full size, and the self-checking top-level testbench: every run passes at
  both levels, the locked throughput goals pass, and both levels clear the mutant bars. Of the
  survivors, one partition mutant is equivalent, and four at the top change only an order or a
  timing that the interface manual leaves free.
- Constraints by mode, synthesis, floorplan, pins, power grid, scan swap and stitch, and
  placement of both levels at 1.111 ns.

Open, each listed in `signoff/pending` where `signoff` judges it:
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
- The window of 160 entries covers a 640-cycle round trip at one cell every four cycles a link,
  against the 1,024 cycles that 256 would cover.
- Clock tree, routing, GDS, timing views from routed databases, every `signoff` check beyond the
  function and early groups, coverage, gate-level simulation, the project's own scripts of scan
  shift, four-state reset, flat timing, insertion delay and Vt mix, and the ECO revision.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs `signoff` on both levels (lock, design, bench, goals, mutants), the partition's flow
through global placement with its floorplan check, the top's synthesis on the partition's views,
and `signoff run --early` on both levels, and ends with a count of passed and failed steps.

Other targets: `make model` (the Murphi models; needs Debian's `rumur`), `make bench`,
`make -f flow/flow.mk group-place top-place` (both levels through detailed placement, 8 threads).
Build folders are under `build/`.

## Tools

The project needs, where this machine has them: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Python 3, and Debian's `rumur` for `make model`.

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
| `scripts/` | the CI driver and the floorplan check |
