==========================
Top, clock tree and routing
==========================

On the stock tree step (run ``top-cts-r1``) the tree builder treated the partitions' clock pins
and the 66 clock gates as one macro tree and rooted it among the gates, which lie in the west
half with the top's own logic. The path to each partition pin wandered west and back east, and
the pins were clocked 445 to 490 ps after the port at the slow corner::

    wire7874        BUFx12f_ASAP7_75t_L   arr 44.5
    wire7873        BUFx12f_ASAP7_75t_L   arr 104.1
    clkbuf_0_core_clk                     arr 164.4     (177.6, 173.5)
    clkbuf_1_0_0_core_clk                 arr 199.2     (150.8, 173.5)
    wire7875        BUFx24_ASAP7_75t_L    arr 243.6     (146.6, 225.9)
    clkbuf_leaf_9_core_clk                arr 342.3     (303.5, 241.2)
    u_link_group0/core_clk                arr 444.6     (433.5, 241.1)

The partitions' clock pins are now taken off before the tree, like the SRAMs, and fed afterwards
by a spine of BUFx12 buffers from a root below the port, at most 55 um apart, down the channel
between the partition columns and along the channels to each pin. The spine alone reaches the
pins at 151 to 240 ps. Each pin is then delayed to the later of the latest pin and the top
registers' mean arrival less the partition's own insertion (231 ps), so that the partitions'
registers arrive with the top's. The top's register tree, nine buffers deep over 3,908 sinks,
puts the top's registers at a mean of 573 ps, so the pins end at about 342 ps, 72 ps over the
plan's 270 ps share, while the sum stays within 595 ps.

The first run with the spine stopped in the tree step's legalisation, because the tree put leaf
buffers for link group 3's fenced port registers inside the fence, which they don't belong to::

    [INFO DPL-0034] Detailed placement failed on the following 4 instances:
    [INFO DPL-0035]  clkbuf_leaf_330_core_clk_regs
    [ERROR DPL-0036] Detailed placement failed.

Making the fence inclusive did not help, since the legaliser keeps every other cell out of a
region of any kind. The fence is now lifted at the start of the tree step, once it has placed the
port registers by their pins.

The balancing adds BUFx2 cells at the slow corner, where each adds about 25 ps. At the fast
corner each adds only 11 ps, while the long clock wires of the register tree keep most of their
delay, so gated registers come out up to 190 ps ahead of ungated neighbours. Scan-in paths
between them then miss hold at the fast corner even after repair::

    u_regs/cfg_sweep_interval[4] (behind clkbuf_leaf_7 and five delay buffers)   CLK 300.9
    u_sweep/elapsed[14] (register tree, behind wire7880 and wire7879)            CLK 487.6
    -118.74   slack (VIOLATED)

The flow also leaves ``scan_en`` free, so that shift paths get their hold repair, and times it
against the functional clock. Its fan-out to every scan flop then misses setup by about 210 ps and
hold by about 90 ps at the SE pins, which no sign-off mode times, because each holds ``scan_en``
by case analysis. Repair at global route spends most of its time on these pins.

Global route (run ``top-route``) had no overflow, with M2 at 13.7% and M6 at 12.5% of their
capacity. Its repair closed hold at the fast corner to -2.8 ps, and left setup at the slow corner
at -175 ps on a crossbar delivery register and -203 ps on the enables of the crossbar's arrival
queue clock gates, besides the ``scan_en`` pins. Detailed routing then took 49 minutes for its
first round on 8 threads (12,987 violations); the route's end is in ``runs/top-route.rst``.

Next: a register tree with fewer, shorter levels (sink clustering and the tree's wires), gated
branches balanced at the fast corner as well, and the flow's ``scan_en`` paths cut with an
exception that only the flow reads.
