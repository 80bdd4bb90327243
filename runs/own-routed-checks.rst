==================================
Own checks on the routed levels
==================================

The project's own checks, run on the whole ``signoff`` outputs of run ``adj-eco`` (partition)
and run ``top-route`` (top): each level's ``layout/final.v`` and ``parasitics/SS.spef`` and
``FF.spef``, the partition's with ``read_spef -path`` for each of its four copies. The top's
outputs come from its run on the partition of the ECO's second pass; the third pass changed only
the Vt of 4 cells. Commands as in the README; outputs under ``build/own-sta`` and ``build/own``.

Scan shift (``make scan-shift SCAN_CHECKS_STAGE=6_final``): PASS. 20 chains and 23,908 flops of
the flat top with the four routed partitions, every chain from the top's pins::

    scan-shift rtx_top: PASS (20 chains, 23908 flops, 0 trace problems, 0 shift failures, 193 s)

Four-state reset check (``make reset-xcheck``): PASS on both synthesised netlists and the RTL of
``0e1da63``; 27 control outputs are known after reset.

Flat timing (``make flat-timing``): FAIL. Setup at SS equals the top's ``signoff`` figure; hold at
FF equals it too, while at SS the flat run passes where the top's ``signoff`` run, timed on the
partition's Liberty view, reads -5.6 ps on one scan input. Four drivers have no parasitics: the
unrouted SRAM clock net in each partition copy::

    FAIL func slow setup: worst slack -190.2 ps, total negative slack -14007.6 ps
    PASS func slow hold: worst slack 0.5 ps, total negative slack 0.0 ps
    FAIL func slow parasitics: 4 loaded drivers without parasitics
    PASS func fast setup: worst slack 279.9 ps, total negative slack 0.0 ps
    FAIL func fast hold: worst slack -13.6 ps, total negative slack -139.5 ps
    PASS shift slow setup: worst slack 273.4 ps, total negative slack 0.0 ps
    FAIL shift fast hold: worst slack -13.6 ps, total negative slack -139.5 ps

Clock insertion and skew (``make clock-tree-check``): FAIL at SS, where the top's register tree
runs late and long; at FF only the skew fails::

    FAIL func slow core_clk insertion: 679.8 ps at most 595 (min 439.6, mean 551.8, 23807 sinks)
    FAIL func slow core_clk skew: 240.2 ps at most 100
    FAIL func slow u_link_group1 clock pin: 341.5 ps from the top's pin, at most 270
    FAIL func slow u_link_group1 inside: 318.9 ps from its pin at most 300 (min 209.9, mean 237.7, skew 109.0, 4427 sinks)
    PASS func slow reg_clk insertion: 152.9 ps at most 595 (min 145.6, mean 149.5, 137 sinks)
    FAIL func fast core_clk skew: 190.1 ps at most 100

Inside each partition the latest sink is 318.9 ps from its pin, over the 300 ps share, and the
spread is 109 ps, while the partition's ``signoff`` run gives 246 ps of clock latency and 103 ps
of skew.

Utilisation (``make utilisation-check``): PASS, 54.4% = (4,259.1 + 4,213.4) / 15,564.4 um2 of
cells and SRAMs over the core, against 53% with 2 points either side. ``signoff`` reports 55.1% by
its own count.

Vt mix (``make vt-mix-check``): PASS, no SLVT cell among 170,518 (RVT 79.4%, LVT 20.6%, four
partition copies and the top's own 43,918 cells).

The flat timing and clock checks now read ``signoff``'s corner names (``SS.spef``, ``FF.spef``).
Their self-tests were run again on these routed outputs, and each check failed on its bad input::

    PASS clock-tree-check-selftest: clock-tree-check failed on the bad input
    FAIL func slow core_clk insertion: 10505.8 ps at most 595 (min 1277.6, mean 2316.1, 23807 sinks)
    PASS flat-timing-selftest: flat-timing failed on the bad input
    FAIL func fast setup: worst slack -276.1 ps, total negative slack -208323.8 ps
