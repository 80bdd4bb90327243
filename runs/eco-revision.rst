=================
ECO revision runs
=================

The ECO revision (``make eco``) is a script on a copy of the routed base top (``t14`` with
``p23``). It moves link group 3's 147 pins from the east edge to the band along the east half of
the south edge, repairs within its reach under the revision's budgets (queue manager 556 ps both
ways, framer outputs 533 ps), and routes every signal net anew from its guides. The clock tree,
the SRAMs, the partitions and every other pin stay as the base has them.

Run ``e1``: the pin move alone
==============================

The first run (flow of commit ``0dd6287``) moved the pins, found nothing to repair under the
new budgets and routed clean. ``signoff run signoff/rtx_top_eco.toml --record`` passed 29
checks (setup +13.3 ps, hold +6.1 ps) and failed on ``frozen``::

    FAIL  frozen       6 of 7 items passed, 162 s
            fail pin_order: 1 changes: lg2_tx_data[42] (was right edge after lg3_rx_credit[2], is right edge after the corner)

``lg2_tx_data[42]`` did not move. It was the first pin north of link group 3's pins on the east
edge, so once they left, its neighbour toward the corner became the corner itself, which the
order check reads as a change. It is now listed under ``except`` of the ``[frozen]`` table with
that reason, and the ECO's disturbance check compares the shapes of every pin outside
``lg3_*`` with the base (0 of 675 changed), so the one pin that ``signoff`` no longer compares
is still held.

The exit checks passed on disturbance (0 of 63,236 top instances) and clock change (+0.2 ps at
most), and flat timing failed in ``eco_func`` at SS::

    FAIL eco_func slow setup: worst slack -27.4 ps, total negative slack -50.4 ps
         worst path scan_in[13] to u_link_group3/u_rx_classify/cell_amount[7]$_DFF_P_

In function the core scan ports take the queue manager's budget, so the revision tightens them
to 556 ps as well, but the script's reach left them out. The path runs from the pin through two
BUFx3 to link group 3's ``scan_in[1]`` pin, and the last one drives 26 fF of wire::

       26.0  150.3  103.7 1166.1 ^ place11026/Y (BUFx3_ASAP7_75t_R)
        2.2   28.7  121.7 1287.8 ^ u_link_group3/hold9802/Y (BUFx2_ASAP7_75t_R)

The 150 ps edge makes the partition's first hold buffer take 122 ps. The partition's timing view
gives ``scan_in[0]`` one setup value (-14.3 ps rise, -20.9 ps fall), taken with a sharp edge, so
``signoff``, which times the top on that view, read the path as met. A flat session on ``e1``'s
layout with the twelve drivers of the partitions' scan inputs swapped in place gave, at SS:

.. list-table::
   :header-rows: 1

   * - Driver
     - ``scan_in[12]``
     - ``scan_in[13]``
     - ``scan_in[14]``
     - ``scan_in[15]``
     - worst hold of the 16 at FF
   * - BUFx3 (``e1``)
     - -7.3 ps
     - -27.4 ps
     - +34.5 ps
     - -15.8 ps
     - +18.0 ps
   * - BUFx6f
     - +22.1 ps
     - +1.8 ps
     - +51.4 ps
     - +3.4 ps
     - +15.0 ps
   * - BUFx12f
     - +30.5 ps
     - +7.5 ps
     - +54.4 ps
     - +7.7 ps
     - +15.4 ps

A larger driver alone leaves 7.5 ps, because the wire itself is slow.

Run ``e2``: scan ports in the reach, partition inputs' edges bounded
====================================================================

The script (commit ``c7ae0b4``) adds the core scan ports to its reach and, after its repair,
bounds the edge at each partition input within the reach to 60 ps: it sizes the driving buffer
up the family, and where BUFx12f is not enough it puts a BUFx12f on the net's own route half way
between driver and pin::

    [INFO FLW-1023] u_link_group3/scan_in[1]: place11026 BUFx3_ASAP7_75t_R to BUFx12f_ASAP7_75t_R, edge 113.8 ps
    [INFO FLW-1024] 12 drivers of partition inputs resized for their edge
    [INFO FLW-1027] u_link_group3/scan_in[1]: edge 113.8 ps over 113 um; eco_edge_buf_9 at 387.0 131.4, edge now 29.4 ps
    [INFO FLW-1028] 12 partition input nets split by a buffer

The edges are read on placement estimates in the script. The route (every signal net anew)
ended at no violation after its rounds, about 70 minutes from start to GDS on 7 threads.

``signoff run signoff/rtx_top_eco.toml --record`` on ``e2`` (``runs/signoff/rtx_top_eco_e2.txt``)::

    PASS  frozen       7 of 7 items passed, 193 s
    PASS  slack        36 of 36 items passed, 419 s
    SIGNOFF PASS rtx_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +8.6 ps and hold +7.3 ps, ``levels`` passing on ``p23``'s recorded run. The exit
checks (``runs/own-checks-e2.txt``): disturbance passes (24 of 63,236 top instances: 12 added,
12 resized, 4 moved; every pin outside ``lg3_*`` unchanged), clock change passes (largest
change -2.9 ps at a sink, insertion 485.2 ps and skew 87.4 ps at SS, 326.9 ps and 76.6 ps at
FF), and flat timing still fails in ``eco_func`` at SS, now on one endpoint::

    FAIL eco_func slow setup: worst slack -17.5 ps, total negative slack -17.5 ps

    place11023/Y (BUFx3_ASAP7_75t_R)                 40.6 1067.0
    place11022/Y (BUFx12f_ASAP7_75t_R)               84.0 1151.0
    eco_edge_buf_1119467/Y (BUFx12f_ASAP7_75t_R)     57.3 1208.2
    u_link_group3/hold11389/Y (BUFx2_ASAP7_75t_R)    49.4 1257.6
    ... six more hold buffers of the partition
    u_link_group3/u_tx_seq/following_slot[14]$_SDFFE_PN0P_/SI  1466.3

The edge at the partition pin is now 24.9 ps, so the edge was not the whole cause. Behind link
group 3's ``scan_in[3]`` pin sit seven hold buffers (258 ps from the top's last buffer, about
240 ps of it inside) before the first flop, whose clock arrives 195 ps after the partition's
pin. The partition's slow view gives that pin a setup value of -0.9 ps, which such a path
cannot meet, so the ECO's own timing, which reads the view, saw no miss (its worst scan input
path at +156.4 ps). The top's share of the path is 221 ps, and ``scan_in[12]`` to ``[14]``
keep only 19.6 to 25.5 ps. The views' optimism on these pins is listed under the integration
notes' residual risks.

Run ``e3``: the scan inputs' buffers sized
==========================================

The script now also sizes up every buffer on each long way that it split, from the scan port
on, because the ECO's timing on the views cannot see these paths. A first try bounded the edge
that each buffer drives at 30 ps, then 15 ps, on the placement estimate, and resized one and
then twelve buffers: the estimate read 14 ps at ``place11022/A``, where the routed ``e2`` had
60 ps. Both tries were stopped before their routes ended, and the run went on with every buffer on those
ways sized to BUFx12f (16 resized, besides the 12 drivers and 12 split buffers of ``e2``)::

    [INFO FLW-1029] place11022/A: place11023 BUFx3_ASAP7_75t_R to BUFx12f_ASAP7_75t_R, edge 9.8 ps
    [INFO FLW-1029] place11023/A: input457 BUFx2_ASAP7_75t_R to BUFx12f_ASAP7_75t_R, edge 9.7 ps
    [INFO FLW-1030] 16 buffers on the scan inputs' ways to the partitions resized

The route ended at no violation after 55 minutes, and the run then failed at its last step::

    [INFO DPL-0001] Placed 144123 filler instances.
    Error: rtx_top_eco.tcl, 593 invalid command name "SULTS_DIR)/6_1_fill.odb"

A comment in the script had been reworded while the run was going, and OpenROAD reads its
script as it runs, so the lines after the route were read at shifted offsets and the routed
database was never written. ``e3`` has no result. It needs a run of its own, with the script
left alone until the run ends; about 70 minutes on 7 threads. The same edit made the first
try at ``e2``'s hand-off views start the ECO script again in ``e2``'s build folder, since make
judges that stage by the script's date. It was stopped before it wrote a database, but it
replaced ``e2``'s ECO log, so the lines of ``e2`` quoted here are all that is kept of it.

The neighbour pin in the frozen table
=====================================

On the top rebuilt by run ``r2`` (nine scan chains, commit ``b7b7027``), the first pin north of
link group 3's pins on the east edge is ``lg2_tx_data[58]``, read from the placed top, where it
was ``lg2_tx_data[42]`` on ``t14``. The ``[frozen]`` table's exception names it in its place,
with the same reason.

The scan ports' budget in the revision
======================================

``e1`` to ``e3`` gave the core scan ports the queue manager's 556 ps in ``eco_func``, because
the top's constraints derived the one budget from the other. The specification's ECO section
names only the queue-manager budgets and the framer output budgets as tightened, and no scan
port meets the queue manager, so from commit ``8367de8`` the core scan ports keep the base's
444 ps in function in both revisions (``constraints/rtx_top.sdc``, and the scan entry of
``signoff/rtx_top_eco.toml``). The base's constraints do not change in value. The scan ports
leave the script's reach, and ``e3``'s sizing of the scan ways goes with them; the bound on
partition inputs' edges within the reach stays. At 444 ps the path that ``e2`` missed by
17.5 ps has 112 ps more, and the base ``t14``, whose scan ways are the same, passed flat timing
at that budget. The next revision run is part of the clean-checkout run ``r2``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``e1``
     - ``e2``
     - ``e3``
   * - ``signoff``, whole
     - fails on ``frozen`` (one pin's order)
     - ``SIGNOFF PASS``, 30 checks
     - not run
   * - setup, hold by ``signoff``
     - +13.3 ps, +6.1 ps
     - +8.6 ps, +7.3 ps
     - not run
   * - disturbance
     - 0 of 63,236
     - 24 of 63,236, pins in place
     - not run
   * - clock change, largest at a sink
     - +0.2 ps
     - -2.9 ps
     - not run
   * - flat timing, ``eco_func`` at SS
     - -27.4 ps (3 endpoints)
     - -17.5 ps (1 endpoint)
     - not run
   * - flat timing, ``eco_func`` hold at FF
     - +2.5 ps
     - +3.0 ps
     - not run
