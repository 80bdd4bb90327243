=====================
Top, first placement
=====================

The top was placed on its 2:1 floorplan (514.08 x 257.04 um die) with the partition's timing
views from run ``base-256`` (256 entries), in run ``top-base`` on commit ``5ef25aa``. The four
2048x39 strips stand in the west in two pairs facing shared logic columns, and the partitions
form the 2x2 array in the east with 10 um channels.

::

    Design area 88217 um^2 68% utilization.
    tns max -265.46
    wns max -36.67

The miss is within the 55 ps allowed at placement. The utilisation counts the four partitions as
placed blocks. The top's own logic is 31,136 cells at synthesis, against the planned 16,000: the
port registers, the crossbar's queues at both ends, each bank's queues and 14 saturating 32-bit
counters make up most of it.

The keep-out beside link group 3 and along the east half of the south edge was first a placement
blockage. It left tap cells in blocked rows, and the floorplan check failed it; the rows there are
now removed instead. Link group 3's port registers then spread into the keep-out column, so they
sit in an exclusive fence on a 5.4 um column at the east edge, created after global placement
(global placement diverged on an empty fence), with the detailed placer's reach raised to 60 um
because scan repair buffers landed over a partition (DPL-0036 on 14 cells before that).

.. list-table::
   :header-rows: 1

   * - Top run
     - WNS (ps)
     - TNS (ps)
     - Floorplan check
     - Change
   * - 1
     - -45
     - -109
     - failed
     - blockage removed after global placement
   * - 2 (``top-base``)
     - -37
     - -265
     - failed
     - port cells of link group 2 in the column
   * - 3
     - -37
     - -224
     - passed
     - fence added
   * - 4 (``top-160``)
     - -30.3
     - -96.5
     - passed (23 of 23)
     - partition views at 160 entries

In the last run the worst paths (-30 and -13 ps) run from ``scan_en`` to the partitions'
``scan_en`` pins. They exist only because the flow leaves ``scan_en`` free so that shift paths
get hold repair; both sign-off modes hold it constant. The worst functional paths are from the
partitions' ``link_failed`` status into the crossbar's delivery queue (-6.4 ps, about 19 levels)
and the queue-manager port's update queue (-2 ps). Partition boundaries rest on a view written
from the placed partition with an ideal clock, so these figures are estimates.

Runs 1 and 3 were made while the flow was being written and are recorded from the flow's reports
of that time only.
