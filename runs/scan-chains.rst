============================================
Top scan chains no longer than a partition's
============================================

The specification's scan target is that no chain is longer than a partition chain. The
partition's four chains hold 1,172 to 1,174 flops. The top's seven ``core_clk`` chains of run
``t14`` held 1,363 to 1,365, since the top's register count grew with the return repair and the
recoded banks after the chains were counted (``t5``: 1,026 to 1,028 on seven chains), so
``make scan-shift`` failed on length while every chain traced and shifted.

The top's ``core_clk`` flops number 9,545 at placement. Eight chains would hold 1,194 each, over
the partition's 1,174, so nine are needed. ``scan_in`` and ``scan_out`` widen from 24 to 26 bits:
chains 0 to 15 stay the partitions', 16 to 24 are the top's ``core_clk`` chains, and 25 is its
``reg_clk`` chain (``RTX_SCAN_CHAINS`` in the top's flow configuration). The new pins join the
north edge with the other scan pins, where the stitch script moves each chain's pins to the free
track nearest its ends. Nothing else in the RTL changes; the scan outputs stay tied low there.

Run ``t15``: placement with nine core chains
============================================

The top's flow to detailed placement (commit ``b7b7027``, 7 threads), on the partition
views of run ``r2``'s placed partition, which the change does not touch. The stitch script's lines,
from global placement::

    [INFO FLW-0925] scan chain 16 on core_clk: 1060 flops
    [INFO FLW-0925] scan chain 17 on core_clk: 1060 flops
    [INFO FLW-0925] scan chain 18 on core_clk: 1061 flops
    [INFO FLW-0925] scan chain 19 on core_clk: 1060 flops
    [INFO FLW-0925] scan chain 20 on core_clk: 1060 flops
    [INFO FLW-0925] scan chain 21 on core_clk: 1061 flops
    [INFO FLW-0925] scan chain 22 on core_clk: 1060 flops
    [INFO FLW-0925] scan chain 23 on core_clk: 1061 flops
    [INFO FLW-0925] scan chain 24 on core_clk: 1062 flops
    [INFO FLW-0925] scan chain 25 on reg_clk: 137 flops

``make scan-shift`` on the placed top with the placed partition linked in traces all 26 chains
from the top's pins and shifts a pattern through each in Verilator::

    scan-shift rtx_top: PASS (26 chains, 28446 flops, 0 trace problems, 0 shift failures, 143 s)

The floorplan check (``scripts/check_floorplan.py``, which CI runs) passes 29 of 29 items on the
placed top, the chain settings and each chain's clock among them, and ``make reset-xcheck``
passes on the new netlists (27 control outputs known after reset). ``signoff run
signoff/rtx_top.toml --only lock,design,bench`` passes the testbench's 16 items on the widened
ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t14`` (24 ports)
     - ``t15`` (26 ports)
   * - top ``core_clk`` chains
     - 7, 1,363 to 1,365 flops
     - 9, 1,060 to 1,062 flops
   * - longest chain of the block
     - 1,365 (a top chain)
     - 1,174 (a partition chain)
   * - ``make scan-shift``
     - fails on length
     - passes

Not run on ``t15``: the clock tree, routing and sign-off. The change alters the top's pin list,
so the top and its ECO revision are signed off again only by a whole ``make signoff`` on a commit
that holds it.
