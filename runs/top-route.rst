=======================
Top, routing and GDS
=======================

Detailed routing of the top (run ``top-route``, flow of commit ``5a63a99``) continued from the
global route in ``runs/top-clock.rst``. It took seven rounds and 2 h 23 min on 8 threads, with a
peak of 19.4 GB::

    rounds:  12,987  1,548  1,208  92  6  6  0 violations

Fill, the final report (7 min) and the GDS merge with the four partition copies followed. The
layout picture is ``runs/img/rtx_top_route.png``.

The top was floorplanned, placed, clocked and routed on the abstract and timing views of the
partition's clock-tree stage (run ``adj``), written before the partition was routed. The
routed partition's abstract differs from it on nine layers, and ``signoff`` reports both the
difference and, in the tracing of the merged GDS, two shorts among top nets that run along the
channel between the partition rows (cells at y 131.5 to 131.8 um). Where in the channel they lie
was not read. Both point to the same repair: the top's flow run again from its floorplan on the
final partition's views, which the next pass of the top needs anyway for its clock tree.

The first whole ``signoff`` run of the top is excerpted in ``runs/signoff/rtx_top.txt``, and each
miss is listed in ``signoff/pending``.
