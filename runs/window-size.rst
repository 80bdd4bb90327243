==========================================
Window size against the planned cell count
==========================================

The first synthesis of the partition at 256 window entries gave 32,760 cells (run
``base-256``), 36% over the planned 24,000. The accepted range is 160 to 256 entries, so the
partition was synthesised again at 160 (run ``w160``, the same RTL with only the package value
changed)::

    256 entries: 32760 8.17E+03 cells
    160 entries: 29791 7.82E+03 cells

Almost all of the difference is in the RX checkers' received bitmaps. 160 is the accepted size
nearest the plan, so the package now holds 160, and the partition stays about 24% over. The rest
of the excess is function that the plan's estimate left out: the per-link queues at the crossbar
input (eight entries of 33 bits for each link), the queue to the banks, the port registers on
every partition port and the 44 clock gates. Nothing was cut to reach the figure.

At 160 entries a link that sends one cell every four cycles fills its window in 640 cycles,
against the 1,024-cycle round trip that 256 entries would cover. The integration notes give that
limit to the neighbours.
