# gilgit-rtx

The request-grant retransmission and loss-recovery engine of a chassis fabric-interface chip, in
ASAP7 at 900 MHz. It numbers, windows, acknowledges and replays the request and grant cells of
16 fabric links, checks the sequence numbers of the cells it receives, and keeps the credit state
of 8,192 queues in four banks that a background sweep resends to the far end. The block is four
placements of one hardened link-group partition (`rtx_link_group`, eight SRAMs each) and a shared
top (`rtx_top`, four 2048x39 SRAMs): 36 SRAMs in all.

![routed top, run r2, commit d6dd532](runs/img/rtx_top_route_r2_small.png)

The RTL changed after the last layouts (commits `4cd421f` to `4b4b413`, listed under RTL
freeze). A register write whose acknowledge reached the master after a core reset began keeps
its value, also when a register reset follows that acknowledge; the sweep repairs every
requesting word whose resync was skipped or whose far end reset; the crossbar holds no cell
behind one for a busy bank; and the RX checker repeats its gap NACK, so that a cell whose busy
NACK the far end ignored no longer waits for the far end's timeout. Each has a check in the
testbench that fails on the RTL before it and passes now.

The bank rate with all four banks loaded together and evenly stays just below its goals: the
lowest bank applies 0.49995 live updates a cycle between rounds and 0.46854 in a round, against
0.5 and 15/32 (testbench of `8c62791`, seed 1). Between rounds the banks' own counter reads every
bank's full rate, and the count at the pins leaves one bank an update short by the cells in
flight at the window's edges. In a round the banks' SRAMs work in all but 7 cycles, and they serve
16 owed grants, each a read and a write, which the budget of 15 live updates a frame leaves no
room for (`runs/rtl-repair.rst`). The top's workload run with the four-bank load (`bank_load=1`),
its two rate goals and its gate simulation, and with them the top's coverage, mutants, power and
IR drop stand in `signoff/pending`: `signoff` takes the power check's activity from that run, so
neither power nor IR drop can run at the top while it fails (a `signoff` run on `r8`'s top
before its ECO passes, in a second checkout, showed it). The
partition's sign-off runs workload without that load.

On the current RTL the partition gives `SIGNOFF OPEN` (the RTL comparison on its `tool:` row
alone); the top and the ECO revision are not signed off on it yet. Run `r7` of `make signoff`, on
a fresh clone of `9836247` carried on at `f1a6e9a`, `0732c4c` and `be923f1`, rebuilds both levels on the current RTL (record: Clean-checkout runs of `make
signoff`). Its partition keeps the band free of logic under the whole of link 1's meta RAM and
2.7 um beyond its east edge, and routed with 3 router violations at -43.0 ps of setup. Its ECO
stage's passes ended 18.3 ps short at nine endpoints whose cells were LVT already, with nine pins
of one 131-load net 3.3 ps over the slew limit, and `signoff` on that result gives `SIGNOFF
FAIL` on slack, electrical and record (`runs/signoff/rtx_link_group_r7_vt.txt`). The step of
`0732c4c` then swapped 13 cells to SLVT and gave that net a second driver: `signoff` on the
partition gives setup +17.4 ps at SS, hold +13.3 ps at FF, no pin over the slew limit and 26
checks passing, with `rtl` open on its `tool:` row; `record` failed on the busy drops of the gap
NACK repeat (2,899 against 4,507) and on wire length (249,683 um against 233,710 um), and a whole
run with `--record` on the same database gives `SIGNOFF OPEN`, 26 checks passed and only `rtl`
open (`runs/signoff/rtx_link_group_r7_record.txt`, figures in `runs/signoff.csv`). The top's flow, begun on the views of the routed partition
before its ECO stage, routed clean in 7,688 s and read -16.0 ps of setup and -11.3 ps of hold
before its ECO passes (the ECO script's timing on the partition's final views); its first ECO
pass routed clean and read +2.8 ps and -1.0 ps after its route. The second pass's route ended
clean after four rounds; the machine that held the run's build was then replaced, and the build
was lost before the top's sign-off, the ECO revision, the hand-off views and the own checks. Run
`r8`, on a fresh clone of `45fe755`, runs the whole chain anew on the same steps: its partition
repeated `r7`'s step for step, and its sign-off gives `SIGNOFF OPEN` with 27 checks passed,
`record` among them against `r7`'s recorded figures, and `rtl` open on its `tool:` row
(`runs/signoff/rtx_link_group_r8.txt`); its top's flow and first ECO pass repeated `r7`'s (+2.8 ps of setup and -1.0 ps of hold
after its route, by the ECO script's timing), and its second ECO pass was running when this text
was written. Run `r6` (`85a3b13`) was lost with the machine that held its build, and
run `r5` (`dfb80fe`) was stopped after its partition's sign-off failed on setup, routing, LVS,
slew and record (`runs/signoff/rtx_link_group_r5_sizing.txt`). Run `r3` built both levels on the
RTL of `de1d0e2`, before the last two repairs: its partition gave `SIGNOFF OPEN` by a whole run
with `--record` (26 checks, setup +14.5 ps at SS, hold +11.4 ps at FF), and its top routed with no
router violation, setup -18.2 ps and hold -13.1 ps by the ECO script's timing. The top's figures
under Targets and results are of run `r2` (RTL of `d6dd532`) and of earlier runs, whose
databases are gone with the machines that built them. Figures name their run and commit; this
text is of commit `45fe755` and later.

The picture above is run `r2`'s routed top, of the RTL of `d6dd532`. Below are run `r7`'s routed
top after its first ECO pass and its routed partition after its SLVT step, on the current RTL,
then run `r3`'s routed top before its ECO passes and its routed partition after the ECO stage's
two passes, on the RTL of `de1d0e2`.

![routed top after its first ECO pass, run r7, commit be923f1](runs/img/rtx_top_route_r7.png)

![routed partition, run r7, commit 0732c4c](runs/img/rtx_link_group_route_r7.png)

![routed top, run r3, commit 67ed479](runs/img/rtx_top_route_r3.png)

![routed partition, run r3, commit 2ebbc31](runs/img/rtx_link_group_route_r3.png)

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
| `b7b7027` | `scan_in` and `scan_out` widen from 24 to 26 bits: nine `core_clk` chains at the top, 1,060 to 1,062 flops each at placement (run `t15`), and the `reg_clk` chain moves to bit 25. The scan outputs stay tied low in the RTL. | `make scan-shift`: the top's seven `core_clk` chains had grown to 1,363 to 1,365 flops, longer than a partition chain (1,174) |
| `4cd421f`, `de1d0e2` | The register side watches for a core reset from the capture of an access until three cycles after its acknowledge has fallen, through a third synchroniser (the core side's reset level into `reg_clk`), and asks for a write again, without a second `reg_ack`, when it saw one; the next access waits for the watch. `4cd421f` had kept the acknowledge on the core side instead, which missed a `reg_ack` raised just before the pin fell and taken by the master after it. | failing test: a write to `SCRATCH` whose `reg_ack` came 0.4 to 15 ns after `core_rst_n` fell read back 0 (testbench `registers`) |
| `4cd421f` | The sweep resyncs every requesting word whose epoch is not 31, that is every word written since the clear, where it took only words written in the current or the last round. | failing test: a resync skipped in the only round that could send it was never repeated, and words written two rounds before a far end's reset were never repaired (testbench, section Sweep cases) |
| `4cd421f`, `ffec562` | Partition to bank on credits: the partition's `xb_out` unit (was `rtx_xb_out_queue`) holds two cells and two credits for each bank, and the top holds two landing slots for each partition and bank, from which each bank takes round-robin; `xb_out_credit[3:0]` replaces `xb_out_ready`, and the partition's pins were placed again (run `p30`). The queue-manager port parks an update whose bank queue is full in a queue of two, and `qm_upd_ready` falls only once one is parked. | failing test: with all four banks loaded from the links at once, the lowest bank applied 0.34 to 0.41 updates a cycle between rounds and 0.32 to 0.39 in a round, because a cell for a busy bank held the cells behind it (testbench `workload`) |
| `d2123d3` | The register side keeps a write's repeat through a register reset. The watch ends when the register reset begins and raises the repeat if it saw a core reset, and a repeat raised or due when the internal reset acts is kept, with its request lowered, while the core side is in reset, then raised before any new access once the register reset ends. It is dropped if the core side is seen out of reset while the register side's internal reset still acts, which clears the flops' power-up contents, so at power-up and after scan shift `reg_rst_n` rises no earlier than `core_rst_n` (integration guide). | failing test: a write to `SCRATCH` acknowledged 13 to 15 ns after `core_rst_n` fell, followed 1.3 to 35.8 ns after its `reg_ack` by a register reset of four `reg_clk` cycles, read back 0 once the core reset ended, and `TIMEOUT`, `BACKOFF`, `RETRY_LIMIT` and `SWEEP_INTERVAL` their reset values (testbench `registers`) |
| `4b4b413` | The RX checker sends its gap NACK again 65 cycles after each one while the expected number stays, where it sent one for each expected number (six flops a link). | failing test: a sender holds four busy NACKs a link and ignores a further one; with far ends that keep that rule, a cell at the expected number whose busy NACK the far end ignored waited 3,000 cycles for the far end's timeout (testbench `protocol`), and the four-bank load fell to about 0.40 updates a cycle between rounds while the far ends' windows filled (`runs/rtl-repair.rst`) |

The outlines:

| level | die (um) | area (um2) | goal | utilisation |
|---|---|---|---|---|
| `rtx_link_group` | 154.44 x 108.00 | 16,679 | at most 17,100 | 55% after placement (`p1`) |
| `rtx_top` | 514.08 x 257.04, 2:1 | 132,139 | at most 134,600 | 67% of the free rows after placement (`t5`) |

The sizes are derived in the specification, section Floorplan.

## Targets and results

Runs are named in `runs/runs.rst`. The partition is run `p23`: the placement of `p13` (flow of
`116c757`), the tree of `p15` (flow of `559434c`), the ECO stage of `p16` (`6705f36`) and three
passes, `p19` (`dafa2d2`), `p21` (`b11673f`) and `p23` (`8ed4259`); RTL unchanged since the
return repair. The top is run `t14` (RTL of commit `0780c0f`, built from synthesis on `p14`'s
views, whose pins `p23` keeps, with the flow of commit `559434c`), after two ECO passes: `t13`
(`8ed4259`, on `p21`'s views) and `t14` (`d7c1920`, on `p23`'s). `signoff` figures come from
its whole runs with `--record` on both, `p23` and `t14` copied into the base builds, with the
testbench of commit `82aca1a` (`runs/signoff/rtx_link_group_p23.txt`, `rtx_top_t14.txt`).
Slack is at the slow corner (SS) with 5% OCV and 33 ps setup uncertainty, hold at the fast
corner (FF). Figures from the flow's own timing are marked so. The top's `signoff` timing rests
on the timing views of `p23`'s routed partition. Run `r2` rebuilt both levels from a clean
checkout by `make signoff` (partition at `e7c5b59`, top at `d6dd532`); its `signoff` figures come
from the sign-off steps of that run, without `--record`, and its top's timing rests on the views
of `r2`'s partition.

| target | specification | measured | run, commit |
|---|---|---|---|
| partition setup slack, SS | at least 0 | current RTL: +17.4 ps, `signoff`, after the SLVT step (-18.3 ps after the Vt pass); RTL of `de1d0e2`: +14.5 ps, `signoff` whole, after the Vt pass (`r3`; -0.7 ps after its sizing pass); earlier RTL: +1.0 ps, `signoff` whole (`p21`: -4.4 ps at 5 endpoints; `p14`: -37.4 ps); rebuilt from a clean checkout by `make signoff`: +1.1 ps, `signoff` whole, not recorded (`r1`: -4.7 ps) | `r7`, `0732c4c`; `r3`, `67ed479`; `p23`, `8ed4259`; `r2`, `e7c5b59` |
| partition hold slack, FF | at least 0 | current RTL: +13.3 ps, `signoff`; RTL of `de1d0e2`: +11.4 ps, `signoff`; earlier RTL: +8.2 ps, `signoff`; +7.5 ps rebuilt | `r7`, `0732c4c`; `r3`, `67ed479`; `p23`, `8ed4259`; `r2`, `e7c5b59` |
| partition clock, pin to every flop and SRAM, SS | at most 300 ps | mean 218.5 ps routed, `signoff` (`p23`; `p16` the same); latest sink 283.3 ps from the port by `signoff`'s parasitics (`p15`, the same tree before the ECO's five delay buffers) | `p15`, `p23` |
| partition clock skew, SS and FF | at most 50 ps | current RTL: `signoff`'s skew figure 67.1 ps (`r7`); earlier RTL: 63.0 ps (`p23`; `p16`: 62.9 ps; `p14`: 73.0 ps); 67.2 ps from the port at SS by `signoff`'s parasitics (`p15`); misses | `p15`, `p23` |
| partition clock slew, TT | at most 60 ps | current RTL: 26.0 ps, `signoff`; RTL of `de1d0e2`: 26.0 ps at worst, `signoff`; earlier RTL: 24.9 ps | `r7`; `r3`; `p23` |
| partition signal slew | at most 320 ps | current RTL: no pin over, `signoff`, after the SLVT step (after the Vt pass: 9 pins of one net, up to 323.3 ps at FF); RTL of `de1d0e2`: no pin over, worst 315.4 ps at FF, `signoff` (`r3` before its sizing pass: 8 pins of one net, up to 398 ps); earlier RTL: no pin over (`p14`: 18 pins, up to 432 ps) | `r7`, `0732c4c`; `r3`, `67ed479`; `p23`, `8ed4259` |
| partition router violations, DRC, LVS | none | current RTL: DRC, LVS and the routing check pass, `signoff`, and the last four ECO routes ended at no violation (the flow's own route left 3); RTL of `de1d0e2`: DRC, LVS and the routing check pass, `signoff`, and every ECO pass's route ended at no violation (the flow's own route left 31); earlier RTL: the same | `r7`, `0732c4c`; `r3`, `67ed479`; `p23`, `8ed4259` |
| partition static IR drop | at most 1.0% | current RTL: 0.89%, `signoff`; RTL of `de1d0e2`: 0.87% (VDD), 0.73% (VSS), `signoff`; earlier RTL: 0.91% | `r7`; `r3`, `67ed479`; `p23`, `8ed4259` |
| top setup slack, SS | at least 0 | rebuilt: +0.9 ps routed, `signoff` whole, with the partition of `r2` (-13.2 ps after the flow and -7.0 ps after the first ECO pass, by the flow's extraction); +11.9 ps on `t14` with the partition of `p23` (`t13`: -1.1 ps; `t12` before its ECO stage: -15.1 ps) | `r2`, `d6dd532`; `t14`, `d7c1920` |
| top hold slack, FF | at least 0 | rebuilt: +9.7 ps routed, `signoff`; +6.0 ps on `t14` (`t13`: -7.8 ps; `t12`: -14.4 ps) | `r2`, `d6dd532`; `t14`, `d7c1920` |
| top signal slew | at most 320 ps | no pin over, `signoff`'s electrical check passes on both (`t13`: 1 pin; `t12`: 32 pins, up to 568 ps) | `r2`, `d6dd532`; `t14`, `d7c1920` |
| top router violations, routing rules | none | rebuilt: 0 after the seventh round of the flow's route and of each ECO pass's; `signoff`'s routing check passes; `t14`: 0 after the sixth round of the ECO pass's route | `r2`, `d6dd532`; `t14`, `d7c1920` |
| top DRC, LVS | none | pass, `signoff`, on both | `r2`, `d6dd532`; `t14`, `d7c1920` |
| top clock: insertion, skew and slew of its own registers | as `signoff`'s clocks check | passes: clock slew 47.0 ps at TT, port skew 36.8 ps at SS, mean arrival 408.1 ps at SS, `signoff` (`t14`: 47.3 ps, 26.8 ps and 398.9 ps; `t12`: 67.8 ps of clock slew) | `r2`, `d6dd532`; `t14`, `d7c1920` |
| top pin to each partition clock pin, SS | at most 270 ps | rebuilt: 202.3 to 208.9 ps routed, `make clock-tree-check`; `t14`: 190.3 to 211.6 ps | `r2`, `d6dd532`; `t14` with `p23` |
| partition pin to every flop and SRAM, SS | at most 300 ps | rebuilt: 296.2 to 296.8 ps in the four copies, `make clock-tree-check` with `signoff`'s parasitics (a timing session of the flow's extraction read 305.2 ps on the partition alone) | `r2`, `d6dd532` |
| clock across the hierarchy, every flop and SRAM | at most 595 ps, skew at most 100 ps at SS and FF | rebuilt: `core_clk` 505.4 ps and skew 103.6 ps at SS, misses; 342.6 ps and 82.0 ps at FF; `reg_clk` skew 103.8 ps at SS, misses (60.1 ps at FF), `make clock-tree-check` on the routed levels; `t14` with `p23`: 485.4 ps and 88.1 ps at SS, 327.1 ps and 76.9 ps at FF, passes | `r2`, `d6dd532`; `t14` with `p23` |
| ECO reserve on queue-manager and link group 3 ports | at least 120 ps of base setup slack | rebuilt: queue-manager inputs 322.7 ps, outputs 349.8 ps, `qm_gnt_ready` 141.0 ps; link group 3 inputs 308.3 ps, outputs 400.7 ps, `make flat-timing` at SS; `t14` with `p23`: 319.5, 349.4, 156.7, 322.2 and 403.1 ps | `r2`, `d6dd532`; `t14` with `p23` |
| flat timing across the hierarchy, `func` and `shift`, SS and FF | at least 0 | rebuilt: `func` setup +0.9 ps at SS, hold +7.5 ps at FF (inside a partition copy, `u_tx_seq` to its cell RAM); `shift` setup +267.4 ps, hold +7.5 ps; no unconstrained endpoint, `make flat-timing` passes; `t14` with `p23`: setup +1.0 ps, hold +2.3 ps | `r2`, `d6dd532`; `t14` with `p23` |
| top static IR drop | at most 2.0%, with each partition's own power | rebuilt: 1.70% (VDD) and 1.60% (VSS), `signoff`; 1.58% on `t14` | `r2`, `d6dd532`; `t14`, `d7c1920` |
| power | about 280 mW at the top (specification) | rebuilt: top 290.6 mW, partition 56.1 mW, `signoff`; `t14` 289.5 mW with `p23` at 56.0 mW | `r2`; `t14`, `p23` |
| partition die area | at most 17,100 um2 | 16,680 um2, `signoff`'s goal passes | `p23` |
| top die area | at most 134,600 um2 | 132,140 um2, `signoff`'s goal passes | `r2`, `t14` |
| ECO revision, `signoff` | `SIGNOFF PASS` at the revision's budgets | rebuilt on `r2`'s top: `slack` fails, setup -2.1 ps in `eco_func` at SS at one endpoint (`u_bank1/g_entry[5].u_sum_gate/u_icg/ENA`, +0.9 ps in the base), frozen and the other checks that had ended pass; `e2`: `SIGNOFF PASS`, 30 checks, frozen and levels among them; setup +8.6 ps, hold +7.3 ps (`e1`: fails on one pin's order) | `r2`, `d6dd532`; `e2`, `c7ae0b4` |
| ECO instance disturbance | at most 3% of the top's instances | rebuilt: 0 of 62,646 top-level instances changed, no SRAM or partition moved, every one of the 679 pins outside `lg3_*` unchanged, `make eco-disturbance` passes; `e2`: 24 of 63,236 (0.04%) | `r2`, `d6dd532`; `e2` |
| ECO clock change | tree frozen; at most 595 ps and 100 ps of skew | rebuilt: largest change +3.0 ps at a sink (at most 5 ps), every sink in both revisions; `core_clk` 505.6 ps with skew 103.8 ps and `reg_clk` skew 104.0 ps at SS, missing as the base does; 342.8 ps and 82.0 ps at FF, `make eco-clock-change` fails on the skew alone; `e2`: largest change -2.9 ps, 485.2 ps and 87.4 ps at SS | `r2`, `d6dd532`; `e2` |
| ECO flat timing | at least 0 in `eco_func` and `eco_shift`, SS and FF | rebuilt: `eco_func` setup -2.1 ps at SS at the one endpoint that the revision's sign-off names, misses; hold +7.5 ps at FF; every port group at or over 0 at the revision's budgets (`qm_gnt_ready` 30.1 ps the least); `eco_shift` passes, `make eco-flat-timing`; `e2`: -17.5 ps on `scan_in[15]` under the scan budget of 556 ps that is 444 ps from `8367de8` on | `r2`, `d6dd532`; `e2` |
| `make signoff` on a clean checkout | both levels and the revision `SIGNOFF PASS` | partition `SIGNOFF PASS` (28 checks, setup +1.1 ps, hold +7.5 ps); top `SIGNOFF FAIL` on `record` alone (28 checks pass; wire length 3.4% from `t14`'s record), then `SIGNOFF PASS` by a whole run with `--record` on the same database; ECO revision misses setup by 2.1 ps; hand-off views built; own checks: flat timing, scan shift, reset and Vt mix pass, clock skew and utilisation miss; ECO exit checks: disturbance passes, clock change passes at the sinks and misses on the base's skew, flat timing misses by the same 2.1 ps; closing count 22 steps passed, 6 failed (`r1`, `27ee77e`: partition -4.7 ps) | `r2`, `e7c5b59` and `d6dd532` |
| partition utilisation | 53% | 58.0% routed (cells and SRAMs over the core), `make utilisation-check`, misses, on both; 55% after placement (`p1`) | `r2`, `e7c5b59`; `p23` |
| Vt mix | at most 32% SLVT | 0.0% SLVT of 213,106 cells (81.1% RVT, 18.9% LVT), `make vt-mix-check` passes | `r2` |
| partition cells at synthesis | about 24,000 (requirements' estimate) | 31,264 on the RTL of `4b4b413`; 31,054 on `ffec562` (28,115 buffers and ties aside) | flow's synthesis, `r4`; `ffec562` |
| top's own cells at synthesis | about 16,000 (requirements' estimate); at most 48,000 buffers and ties aside, by the size check | 47,313 (50,782 with them); `signoff`'s size check passes on that netlist | flow's synthesis of `ffec562`, partition a black box |
| engine cells at synthesis | about 112,000 (requirements' estimate) | 174,998 | flow's synthesis of `ffec562` |
| scan chains | none longer than a partition chain | routed: nine top `core_clk` chains of 1,060 to 1,062 flops, partition chains 1,172 to 1,174, the `reg_clk` chain 137; `make scan-shift` on the routed levels passes, all 26 chains (28,446 flops) trace and shift correctly (`t15` placed: the same lengths; `t14`, 24 ports: seven chains of 1,363 to 1,365, misses) | `r2`, `d6dd532`; `t15`, `b7b7027` |
| window entries per link | 160 to 256 | 160 | |
| TX and RX cells a cycle per partition | at least 1.0 | 1.0 and 1.0, read by the partition's bench check; the top's sign-off takes no figure from its failing workload run, whose log gives the same | `signoff`'s bench check, testbench `workload`, `e6cb009` |
| live updates a cycle per bank, between rounds and in a round, all four banks loaded together | at least 0.5 and 15/32 | lowest bank 0.49995 and 0.46854, misses, with the four banks loaded evenly from the links and the queue-manager port; 0.49941 to 0.50000 and 0.46792 to 0.46818 on seeds 2 to 4; `live_updates` 44,018 of 44,018 between rounds and 36,009 of 36,028 in a round, where the banks served 16 owed grants (`runs/rtl-repair.rst`); one bank fed alone, the bank's pipeline: 0.5 and 0.46875 exactly | testbench `workload` with `bank_load=1`, seed 1, RTL of `4b4b413`, testbench of `8c62791` |
| full sweep round | at most 33,000 cycles | 32,833 | testbench `workload`, `a2b0948` |
| NACK at RX pin to replayed cell at TX pin | at most 10 cycles | 8 | testbench `latency`, `a2b0948` |
| testbench runs | all pass | top: 11 of 12 pass, `workload` with `bank_load=1` fails on the bank rate (above); partition: 12 of 12 pass | `signoff`'s bench check, RTL of `4b4b413`, testbench of `8c62791` |
| line and branch coverage | at least 90% | partition 100% (609 of 609) and 100% (257 of 257); top: cannot run while its workload run fails; `t14` on the earlier RTL: 99.85% and 99.27% | `signoff`'s coverage check, `201cf40`; `t14` |
| mutants caught, all and control | at least 85% and 70% | partition 30 of 30 and 18 of 20, passes (one more proved equivalent); the two control survivors change no output, an RX checker's `init_wait` in its gap-NACK term and link 2's busy NACK FIFO clear in the logic of `busy_any` alone (the verification plan gives the reasoning and a proof of each); top: cannot run while its workload run fails, and with the two rate goals lowered in a scratch copy 29 of 30 and 20 of 20, the survivor a `receiving_count` bit that the landing slots cannot reach; `t14` on the earlier RTL: 29 of 30 and 19 of 20 | `signoff`'s mutants check, RTL of `4b4b413`, testbench of `19be318` (top: `a96060f`); `t14` |
| gate simulation | every run on the synthesized and the layout netlist | partition on the current RTL: passes (24 of 24 items) on `r5`'s partition after its sizing pass, whose sign-off fails on other checks; top: not run on the current RTL; `t14`, `p23` on the earlier RTL: pass on both levels | `signoff`'s gatesim check, RTL of `4b4b413` (`runs/signoff/rtx_link_group_r5_sizing.txt`); `t14`, `p23` |

The requirements' cell estimates are compared with the measured counts, unit by unit and with
the reasons, in the specification, section Levels and units. The size check of `signoff` uses a
basis of twice each level's estimate, because synthesis settings alone move a count by about
half.

## Closed and open

Closed:
- The partition on the current RTL (RTL of `4b4b413`), rebuilt from a clean checkout by `make
  signoff` (run `r7`, commits `9836247` to `be923f1`): `signoff run
  signoff/rtx_link_group.toml --record` gives `SIGNOFF OPEN`, 26 checks passed (setup +17.4 ps
  at SS, hold +13.3 ps at FF) and the RTL comparison open on its `tool:` row
  (`runs/signoff/rtx_link_group_r7_record.txt`).
- The partition on the RTL of `de1d0e2`, before the last two repairs, rebuilt from a clean
  checkout by `make signoff` (run `r3`, commits `50c0149` to `67ed479`): `signoff run signoff/rtx_link_group.toml --record` gives
  `SIGNOFF OPEN`, 26 checks passed and the RTL comparison open on its `tool:` row
  (`runs/signoff/rtx_link_group_r3_record.txt`, figures in `runs/signoff.csv`).
- The RTL repairs of `4cd421f` to `4b4b413`: register writes across a core reset, also with a
  register reset after the write's acknowledge, the sweep's resync of every requesting word, the
  crossbar's per-bank credits, and the gap NACK's repeat. The registers, resync_cross, workload
  and protocol runs check them, each failing on the RTL before its repair and passing now
  (`runs/rtl-repair.rst`). The bank rate is under Open.
- Specification, interface manual, integration notes, the design review table and the
  verification plan (`doc/`).
- Murphi models of the link protocol and of the read-then-write pipelines (`make model`, outside
  CI). Both pass with the rules that they found switched on; on commit `9887596` the link model,
  which now lets the receiver repeat its gap NACK and checks the number each gap NACK carries,
  explored 5,222,767 states without an error (verification plan, section Protocol models).
- RTL of both levels at full size, with the review's changes and the return repair of a failed
  link with the fixes of S4, S8 and S9 listed under RTL freeze, and the self-checking top-level
  testbench. The survivors of the mutants draws have cases, each seen to fail on a copy of the
  RTL with the change made by hand, except those that the verification plan argues change no
  result the specification fixes.
- The partition's survivor of link 2's busy NACK FIFO clear. The mutants check's copy removes
  the clear from `busy_any` alone, while the copy made by hand had removed it from the whole
  FIFO. `busy_any` then stays high for one cycle after a clear, with the count at 0, while an
  init request or reply is chosen ahead of any busy NACK, so no output changes. A k-induction
  proof of the RX checker with and without the change shows the outputs equal (verification
  plan, table of survivors). `core_reset` now also holds busy NACKs across a far-end link-init
  request (testbench of `19be318`), which catches a FIFO that a link-init does not clear and
  which all twelve runs had passed. The partition's mutants check on `19be318` gives 30 of 30
  and 18 of 20, as before, with the same two equivalent survivors.
- Constraints by mode and revision, synthesis, floorplan, pins, power grids, full scan by the
  project's own swap and stitch (26 chains in all from commit `b7b7027`, four in each partition
  and ten of the top's own), placement of both levels at 1.111 ns, the partition's designed clock tree with its
  SRAMs on buffers of their own, and the top's designed trunk to the partitions' clock pins and
  its register taps.
- The top's route with the crossing nets on the default rule (run `t12`): global route without
  overflow, detailed route clean in 45 minutes (`runs/top-closure.rst`).
- Both levels of the base revision rebuilt from a clean checkout by `make signoff` (run `r2`)
  and signed off: the partition's sign-off step gives `SIGNOFF PASS` (28 checks), and `signoff
  run signoff/rtx_top.toml --record` on the top, which reads that partition's GDS, abstract and
  views, gives `SIGNOFF PASS` (28 checks, levels among them).
- Both levels of the base revision, signed off earlier: `signoff run signoff/rtx_link_group.toml
  --record` on run `p23` gives `SIGNOFF PASS` with 28 checks, and `signoff run
  signoff/rtx_top.toml --record` on run `t14`, which reads `p23`'s GDS, abstract and views,
  gives `SIGNOFF PASS` with 29 checks, levels among them (`runs/signoff/`, figures in
  `runs/signoff.csv`). Both runs judged copies of the run's databases in the base builds.
- The partition's last setup misses (`p21`, -4.4 ps at 5 endpoints, each captured by a
  register with 47 to 88 ps of hold slack) closed by a delay buffer on each capture register's
  clock pin, kept only where the worst slack rose with hold held (`runs/partition-closure.rst`).
- The top's ECO stage (`runs/top-closure.rst`, runs `t13` and `t14`): long two-pin nets split
  half way along their own routes (link group 1's crossings ran 167 um on M2, up to 568 ps), the
  two register leaves that broke the clock slew limit moved to their sinks, and every signal net
  routed anew from its guides, which ended the DRT-1231 stops at untouched pins.
- The ECO reserve: every queue-manager and link group 3 port group keeps at least 120 ps of base
  setup slack by `make flat-timing` on `t14` with `p23`: queue-manager inputs 319.5 ps, outputs
  349.4 ps, `qm_gnt_ready` 156.7 ps, link group 3 inputs 322.2 ps, outputs 403.1 ps.
- Own checks on the signed-off levels (`runs/own-checks-t14.txt`): flat timing in both modes at
  SS and FF passes (setup +1.0 ps, hold +2.3 ps at FF, inside a partition copy and across the
  hierarchy respectively), the clock check across the hierarchy passes (`core_clk` 485.4 ps and
  88.1 ps of skew at SS, 327.1 ps and 76.9 ps at FF; partition pins 190.3 to 211.6 ps from the
  top's pin), and the Vt mix passes (no SLVT). Scan shift and utilisation are under Open.
- Scan chain length: the nine top `core_clk` chains of `r2`'s routed top hold 1,060 to 1,062
  flops, against 1,172 to 1,174 in a partition chain, and `make scan-shift` on the routed levels
  passes with all 26 chains tracing and shifting correctly (`runs/own-checks-r2.txt`; `t14`'s
  seven chains of 1,363 to 1,365 missed).
- The four-state reset check (`make reset-xcheck`, run on commit `e4f3eed`'s RTL and the
  synthesised netlists of its CI run; before, on `27ee77e`'s): both halves pass, 27 control
  outputs known after both resets are released together, `reg_ack` among them. Icarus
  cannot elaborate the RTL's variable indices into multi-dimensional packed arrays, so the RTL
  half simulates a plain Verilog copy written by Yosys (`read_slang`, `proc`, nothing optimised
  or mapped). In that copy an `if` on an unknown condition merges both branches, more
  pessimistic than the RTL, and in both halves the SRAM models read 0, so an SRAM read is never
  unknown there. `make reset-xcheck-selftest` fails each half on a copy with `lg1_ready`'s port
  register left without its reset, as it must.
- The partition's pins are fixed in its floorplan (`flow/rtx_link_group/pins.tcl`, generated
  from run `p12`'s pin placement), so the top reads the same pins from every partition run.
- The partition's abstract, obstructed from M1 to M5 except its pins, and its timing views written
  one corner a session, without a driving cell.
- ECO stages on the routed databases of both levels (`make group-eco`, `make group-eco-sizing`,
  `make group-eco-vt`, `make top-eco`), the ECO revision's script and sign-off configuration (`make eco`,
  `signoff/rtx_top_eco.toml`), its exit checks, and the hand-off targets (`make handoff`). Each
  own check has a self-test that passes only when the check fails on a broken input.
- CI: `.ci/run` on a fresh clone of commit `4072419`, with an empty build folder, an empty
  `HOME` and no other environment than `PATH`, passed all 9 steps in 22 min 18 s, beside the top's
  ECO passes of run `r8`: the
  link-copy proof, the busy NACK FIFO survivor's proof and each proof's broken copy, each level's
  function checks, the partition through global placement with its early, view and floorplan
  checks, and the top's synthesis and early check. The top's function checks end `OPEN` on the
  pending rows of its workload run, coverage and mutants; the partition's pass (bench 15 of 15,
  coverage 3 of 3, mutants 2 of 2).

Open, each listed in `signoff/pending` where `signoff` judges it:
- The bank rate with all four banks loaded together and evenly from the links and the
  queue-manager port: 0.49995 between rounds and 0.46854 in a round on the RTL of `4b4b413`
  (testbench of `8c62791`, seed 1; 0.49941 to 0.50000 and 0.46792 to 0.46818 on seeds 2 to 4),
  against 0.5 and 15/32. The top's workload run with the four-bank load, its gate simulation
  and both rate goals fail, and coverage, mutants, power and IR drop cannot run, at the top and
  in the ECO revision, so neither can give `SIGNOFF PASS`. Between rounds the banks apply their full rate by their own counter and the
  miss is the pins' count at the window's edges, one update on seed 1; on seed 2 the banks lacked
  6 updates in cycles when no waiting update could be taken. In a round the banks lack 19 updates
  in 19,215 cycles: 16 owed grants, which the sweep's reads find on words whose grant was
  deferred for lack of a crossbar credit and which take a read and a write each, and 7 idle
  cycles (`runs/rtl-repair.rst`).
- `signoff`'s RTL comparison of the partition (`rtl`, item registers) reports 43 registers of
  the TX sequencer as differing, because it does not pair `read_cell[66]` with `read_link[0]`,
  two copies of the granted link that synthesis merged. A `tool:` row stands in
  `signoff/pending`: with one copy taken out of a scratch copy of the RTL, the same layout
  netlist passes the comparison, and `make tx-seq-link-copy` (in CI) proves the two copies equal
  in the RTL; the `equiv` and `gatesim` checks pass (run `r3`). Tried again with `signoff` 1.6d
  on the layout netlist of `r4`'s routed partition, before its ECO stage (`signoff run
  signoff/rtx_link_group.toml --only rtl`): the same 43 `arbiter_cell` registers differ and
  `read_cell[66]` has no partner, and every other item of the check passes.
- The ECO stage's sizing passes time the nets of every resized cell as ideal wires until they
  are routed again, so their estimates are kind: in run `r7` the partition's first pass
  estimated +20.1 ps and read -101.2 ps after its route, and only the sizing pass at 60 ps and the
  SLVT step, which routes no net of a swapped cell anew, brought setup back. A placement estimate
  beneath the extracted parasitics stopped `repair_design` with EST-0104 in this OpenROAD, in a
  scratch copy of that pass, so the flow does not use it (`runs/clean-rebuild.rst`, run `r7`).
- The top on the current RTL: run `r7` (`9836247`, carried on at `f1a6e9a`, `0732c4c` and
  `be923f1`) routed it clean after both ECO passes, and its build was lost with its machine
  before the top's sign-off. Run `r8` (`45fe755`) runs the chain anew; its partition is closed
  above, with `rtl` open on its `tool:` row, and its top's ECO passes, the top's sign-off, the
  ECO revision, the hand-off views and the own checks were still to come when this text was
  written. The top is not signed off on the current RTL yet, and the top's rows under Targets
  and results are of `r2`.

Open from earlier runs (the ECO revision of run `r2`:
its setup miss and its record; both levels of `r2` pass, the top by a recorded run, and the
rebuilt partition is not recorded, its figures lying within 2% of `p23`'s record):
- Review finding S3 (design review, the return repair's RTL): a bank's list of 16 words can fill
  under ordinary load, and a word that finds it full is not repaired before new traffic. A walk
  over the returned link's words, sending resyncs during the hold, was ruled out: a resync is
  dropped whenever the far end has numbered a cell of its own on the link, its owed grants among
  them, and resyncs are not acknowledged. A repair that asks the far end for its count (a query
  and a report, accepted only in order) is the candidate. It changes the cell format and both
  levels, and is not built.
- The partition's clock skew: 63.0 ps in `signoff`'s figure (`p23`; `p14`: 73.0 ps), 67.4 ps
  inside each copy by `make clock-tree-check` at SS and 55.3 ps at FF, against the
  specification's 50 ps. The late sinks sit below two branches of tap 7 whose routed input
  wires take 58 ps and which the balance, reading placement estimates, still delayed; a spine
  split (`p18`) made the estimate worse and was not routed. `signoff`'s clocks check, which
  judges port skew, passes, and the hierarchy's 100 ps holds on `t14` with `p23`. In run `r2`
  the delay buffers at capture registers, which the partition's setup now rests on, clock 52
  registers of the crossbar queue later, up to 23 ps after the tree's latest sink: a timing
  session on the trial database of those passes read the sinks' arrivals at SS from 215.9 to
  305.2 ps, where `r2`'s partition before its ECO stage read 215.5 to 282.4 ps. The same
  session on `r2`'s final partition reads 215.9 to 305.2 ps at SS from the partition's clock
  pin (the flow's extraction): three `held_count` registers, clocked through a second delay
  buffer, lie at 303.5 to 305.2 ps, over the specification's 300 ps to every flop, and the
  spread inside the partition is 89 ps. `make clock-tree-check` judges both across the
  hierarchy in `r2`'s own checks. The crossbar of `4cd421f` has neither the shared queue nor
  its `held_count` registers, and run `r3` builds the partition without the delay-buffer passes.
- Clock skew across the hierarchy on `r2` (`make clock-tree-check`, run on `r2`'s routed levels
  in a second checkout of `d6dd532` beside the whole run): `core_clk` 103.6 ps at SS against
  100 ps, from the queue-manager port registers at 401.8 ps to the partitions' `held_count`
  registers behind two delay buffers at 505.4 ps; without those three registers the latest
  sink is some 10 ps earlier. `reg_clk` 103.8 ps at SS, from the register block's port
  registers at 73.5 ps to its write holding registers at 177.3 ps (`t14`: 92.6 ps); the
  `reg_clk` tree is the flow's own, not the designed one, and a delay at its port registers'
  leaf in the top's ECO stage is the candidate fix. Both pass at FF. Insertion (505.4 ps
  against 595), the partition pins (at most 208.9 ps against 270) and each partition's inside
  (at most 296.8 ps against 300) pass. Flat timing of `r2`'s levels in both modes at SS and FF
  passes in the same checkout (`runs/own-checks-r2.txt`).
- Partition utilisation: 58.0% of the core routed (cells and SRAMs over the core, with the
  macro halos), against the requirements' 53%, by `make utilisation-check` (55% after
  placement in `p1`). The tree, the cloned clock gates and the ECO's hold buffers added the
  rest. A core that holds 53% of the routed area would break the die-area goal of 17,100 um2,
  so the floorplan is kept and the miss listed.
- The ECO revision (`runs/eco-revision.rst`, runs `e1` to `e3`). `e2` (commit `c7ae0b4`) is
  `SIGNOFF PASS` by `signoff run signoff/rtx_top_eco.toml --record` (30 checks, frozen and
  levels among them; setup +8.6 ps, hold +7.3 ps; `runs/signoff/rtx_top_eco_e2.txt`), and its
  exit checks pass on disturbance (24 of 63,236 top instances changed, every other pin in
  place) and clock change (largest change -2.9 ps at a sink), but flat timing in `eco_func`
  missed 17.5 ps at SS on `scan_in[15]` into link group 3 (`runs/own-checks-e2.txt`). The
  constraints then gave the core scan ports the queue manager's budget, 556 ps in the
  revision; the specification tightens only the queue-manager and framer output budgets, so
  from commit `8367de8` the scan ports keep the base's 444 ps in both revisions and leave the
  ECO's reach, which leaves that path about 112 ps more. `e3` routed clean but wrote no
  database. Run `r2` rebuilt the revision on its own top (`eco-flow`, 5,679 s; the pins moved,
  every signal net routed anew to 0 violations). Its sign-off misses setup by 2.1 ps in
  `eco_func` at SS at one endpoint, the bank clock-gate enable that is the base's worst path
  (+0.9 ps there): the path lies outside the ECO's reach, so the ECO's repair left it alone, and
  rerouting every net slowed it. The ECO script's own timing read -4.8 ps there before its repair
  and could not mend it. A base with more margin on that path, or endpoints of the base within a
  few picoseconds of zero taken into the ECO's repair, are the candidate fixes. The
  partition's timing views give each input one setup value taken with a sharp edge, which is
  optimistic where a slow edge reaches a pin with hold buffers behind it; the integration notes
  list it as a residual risk, and flat timing covers it. The hand-off views of both revisions
  and the partition were built by `r2`'s `handoff` step, from its databases.
- `make signoff` from a clean checkout (`runs/clean-rebuild.rst`). Run `r1` (commit `27ee77e`)
  rebuilt the partition 4.7 ps short of setup. Run `r2`, begun on a fresh clone of `8367de8`
  and carried on across commits up to `e7c5b59` with `SIGNOFF_RESUME=1`, rebuilt the partition
  through two more passes (-0.4 ps, then -14.8 ps with 27 other checks passing,
  `runs/signoff/rtx_link_group_r2_skew40-2.txt`) and then two passes of delay buffers alone;
  that partition passes `signoff` (28 checks, setup +1.1 ps, hold +7.5 ps,
  `runs/signoff/rtx_link_group_r2.txt`). Resumed on `d6dd532`, it built the top from synthesis
  (nine scan chains) and two ECO passes, each routed to 0 violations. The top's sign-off step
  passes 28 checks and fails `record`: its wire length, 569,270 um, is 3.4% from the 589,080 um
  of `t14`'s record, against 2%; every other recorded figure is within 2%
  (`runs/signoff/rtx_top_r2.txt`). A top rebuilt with two more scan chains and its own routes is
  a change that moves that figure, and `signoff`'s rule for it is a whole run with `--record`
  and the file committed: that run on `r2`'s top gives `SIGNOFF PASS` with the same 28 checks
  (`runs/signoff/rtx_top_r2_record.txt`). The ECO revision misses (item above), the hand-off
  views were built (`handoff`, 604 s), and the own checks are listed in the targets table.
  Release 1.0 is not declared.
- Weaknesses found by a sweep of the top's bench over seeds 1 to 20 (`runs/bench-seed-probe.rst`;
  the project's bench runs seed 1, which passes). On the RTL of `d6dd532`, `core_reset` failed at
  4 seeds, `dead_link` at 4 and `dead_link +returns=1` at 8. Two were faults of the testbench: its
  grant matcher could take a later grant's word for an earlier grant lost at a core reset, which
  the testbench of `00a0cab` mends by matching a record from before a reset last, and the return
  test compared before a grant that waits in a bank for a crossbar credit had left. The third was
  the design's: a link whose expected cell was dropped with no NACK sent waited for the far end's
  timeout while its window filled. Since `4b4b413` the gap NACK is sent again 65 cycles after each
  one while the expected number stays, which recovers that cell too. On commit `e6cb009` the sweep
  gave `core_reset` no failure, `dead_link` 3 and `dead_link +returns=1` 9. None of the three
  causes is the design's: the far ends did not repeat their own gap NACK, the return test's settle
  wait ended before the far end's timeout could recover its last cell, and the early compare above.
  With those corrected the sweep fails only `dead_link` at seed 4, where partition 2, whose link 9
  is dead, had no cell of any class to send in one of the 1,600 measured cycles.
- The partition's push path (trial branch `push-stage`, not merged, `runs/bench-seed-probe.rst`):
  an input stage in front of the shared crossbar queue. The crossbar of `4cd421f` replaced that
  queue with bank queues on credits, so the trial is superseded.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs `signoff` on both levels (lock, design, bench, coverage, mutants), the partition's
flow through global placement with its floorplan check, the partition's timing views, the top's
synthesis on them, and `signoff run --early` on both levels, and ends with a count of passed and
failed steps. The goals are judged only by whole runs, because the locked die-area goal
needs a layout, which CI's function lane does not have.

    make signoff

rebuilds both levels to GDS (the partition, two passes of its ECO stage, a third that only
resizes, with 60 ps of setup margin, `make group-eco-sizing`, and a last that only swaps
threshold voltages, `make group-eco-vt`; a step that swaps threshold voltages up to SLVT and
gives a net whose loads read over the slew bound behind the largest driver a second driver,
`make -f flow/group_eco_slvt.mk group-eco-slvt`; its final timing views one corner
a run, `make -f flow/group_eco_slvt.mk group-views-slvt`; the top's flow, which starts on the views of the partition's routed database beside the
partition's ECO stage, and two passes of the top's ECO stage on the partition's final views; the
partition's delay-buffer pass, which
served the push path into the crossbar queue of the earlier RTL, stays in `make group-eco-sizing
GROUP_ECO_USEFUL_SKEW=1` and ran in `make signoff` at commit `3019d58`), runs `signoff` on each, builds the top's ECO revision on a copy of the
routed base and signs it off, writes the hand-off views, and runs the project's own checks and
the ECO's exit checks. It ends with a count of passed and failed steps, takes many hours and runs
outside CI. The whole run is longer than a working session: `make signoff SIGNOFF_RESUME=1` goes on
from a stopped run, keeping each step that passed while its command and the content of its
inputs are unchanged (no build step reads the documents or `signoff/`; the partition's build
steps read only the partition's flow, constraints and RTL; the top's base steps leave the ECO
revision's own files out of that key; no build step reads the testbench, the models or the proofs,
which only the check steps' keys hold) and starting a stopped step again from a copy of its level's database taken at the
step's start. The three `signoff` runs go beside the next build step. The own checks also run alone: `make scan-shift reset-xcheck flat-timing
clock-tree-check utilisation-check vt-mix-check` and `make eco-disturbance eco-clock-change
eco-flat-timing`, each with a `-selftest` target that passes only when the check fails on a
broken input.

Other targets:

| target | does |
|---|---|
| `make model` | the Murphi models (Debian's `rumur`) |
| `make tx-seq-link-copy tx-seq-link-copy-broken` | the proof that the TX sequencer's two copies of the granted link are equal, which stands in for `signoff`'s RTL comparison at that point, and the same proof on a broken copy, which must fail (both in CI) |
| `make rx-check-busy-clear rx-check-busy-clear-broken` | the proof that link 2's surviving mutant of the busy NACK FIFO clear leaves every output of the RX checker unchanged, and the same proof on a copy whose clear sets `busy_any`, which must fail (both in CI) |
| `make bench`, `make mutants` | the testbench and the mutants of both levels |
| `make group-grt`, `make top-grt` | each level through global route, to judge the tree and the route before detailed routing |
| `make group-views GROUP_VIEW_STAGE=4_cts` | the partition's abstract and Liberty views at three corners, of the stage named |
| `make group-final`, `make group-eco`, `make group-eco-sizing`, `make group-eco-vt`, `make top-final`, `make top-eco` | each level to GDS, each level's ECO stage on its routed database, one more pass of the partition's (`GROUP_ECO_SETUP_MARGIN`, 40 ps unless given; `GROUP_ECO_USEFUL_SKEW=1` adds the delay buffers at capture registers), and a pass of Vt swaps alone, which routes no net anew (`GROUP_ECO_VT_MARGIN`, 20 ps unless given); the top's stage routes every signal net anew unless `TOP_ECO_REROUTE_ALL=0` |
| `make -f flow/group_eco_slvt.mk group-eco-slvt group-views-slvt` | the partition's last ECO step, threshold voltages up to SLVT with the extracted wires read again after each round and a second driver for a net whose loads read over 310 ps behind the largest driver, then the partition's final views; both name SLVT to the flow (`ASAP7_USE_VT`), whose configuration names RVT and LVT, and `make handoff` is given the same |
| `make eco` | the top's ECO revision on a copy of the routed base |
| `make handoff` | the hand-off views of the partition and both revisions of the top, under `build/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF by corner and SDC by mode (none are committed) |

Thread counts are pinned (8 for the partition and 7 for the top, so that the two fit the
machine's 15 cores side by side), so that runs repeat exactly.
Build folders are under `build/`.

## Tools

The project needs, where this machine has them: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, Python 3, SymbiYosys with Yices for the proofs, and Debian's
`rumur` for `make model`.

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
