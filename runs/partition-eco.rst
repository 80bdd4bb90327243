=====================
Partition, routed ECO
=====================

The first whole ``signoff`` run of the routed partition (run ``adj``) failed on setup (-31 ps at
42 endpoints), on clock slew (64.8 ps at TT on six registers behind one TX-sequencer entry gate,
limit 60) and on signal slew (342 ps at SS on 19 pins in the credit timer, limit 320). The ECO
stage (``make group-eco``, ``flow/scripts/group_eco.tcl``) mends these on the routed database in
passes. Run ``adj-eco`` is that stage on run ``adj`` in three passes: the first (``eco1``) ran with
an earlier form of the script, the second (``eco2``) with a second-pass step that did not serve,
and the third (``eco3``) with the script of the commit that adds this record. The differences are
stated below.

Each pass loads the final database with the flow's extracted parasitics, which read the same
worst setup as ``signoff`` did::

    ECO timing, before the ECO:
    worst slack max -31.1
    tns max -421.3
    worst slack min 3.4

First pass
----------

Clock sinks. Six clock nets had a sink over 55 ps at the slow corner. On two of them a leaf buffer
drove 13 and 8 registers beside it and, 35 to 40 um away, the clock pins of two SRAMs, which the
tree step had hung on the nearest ungated leaf; the long wire slowed the registers' edges too.
Each SRAM clock pin now has a buffer of its own, of the leaf's size, fed from the leaf buffer's
input and placed beside the pin. On the other four, the tree builder had stacked the leaf
buffers of TX-sequencer entry gates (queue 3, entries 1 to 3) beside the gate, 30 to 36 um from
their nine registers each; each is moved to its registers' centre::

    [INFO FLW-0955] u_meta_ram1/u_macro clock moved from clknet_leaf_97_core_clk_regs to its own buffer rtx_ram_clkbuf_0
    [INFO FLW-0956] clkbuf_2_3__f_u_tx_seq\/g_queue\[3\].g_entry\[3\].entry_clk moved 35.5 um to its 9 sinks' centre

Repair. ``repair_design`` with a 10% slew margin buffered 9 nets; ``repair_timing`` with a 20 ps
setup margin resized 53 cells (16 up, 37 to a faster Vt) and swapped pins on 8; hold repair to
the flow's 10 ps margin added 82 buffers. The flow's estimate before routing read +20.2 ps of
setup and +10.0 ps of hold. Cells that the repair left alone were locked while the new and changed
ones were legalised (148 cells, at most 5.8 um). The 330 nets whose pins changed or moved lost
their wires, and detailed routing ran seven rounds on 8 threads in about 57 minutes (1,776, 453,
397, 4, 3, 3 and 0 violations).

``signoff`` on this result (not kept as a record) passed clock slew and signal slew, and failed
on two things:

- Setup was -34.6 ps at 19 endpoints, where the flow had estimated +20.2 ps. The nets that the
  repair creates have no parasitics in the session until they are routed, so the estimate is
  kind to new buffers. The worst path ran through a BUFx2 driving 27.7 fF at a 228 ps slew.
- The clock net of one SRAM (``rtx_ram_clk_0``, from its new buffer to ``u_meta_ram1``) had no
  wires, and detailed routing reported nothing. It was created before the global router's
  incremental mode started, and its buffer did not move in legalisation; the script now starts
  the incremental mode before any edit, but that this was the cause is not shown, since the
  later passes (below) did not route the net either.

Second and third passes
-----------------------

The second pass (``eco2``) runs on the first's result and only resizes cells and swaps pins and Vt,
whose nets keep their extracted wires; it repairs no hold. It found 53 endpoints within the 20 ps
setup margin, resized 4 cells (2 up, 2 to a faster Vt), swapped pins on 5, and rerouted 18 nets in
four rounds of detailed routing (298, 211, 211 and 0 violations, 37 minutes). The ``signoff``
run on its result (stopped before its end, not kept as a record) passed setup, hold, signal slew
and clock slew.

It also disconnected and reconnected the driver of the SRAM clock net without wires, so that the
global router would take the net up. It did not: the net still had no wires. The third pass
(``eco3``), the same with the driver moved by one site instead, resized 4 cells to a faster Vt,
swapped pins on 4, rerouted 22 nets (235, 178, 177 and 0 violations) and left the net without
wires as well. The global router's incremental mode prints nothing about the net, and why it
drops it has not been found. The net is listed as open in ``signoff/pending``; the next step is to
put the SRAM's clock pin back on the leaf that it came from, which routed in run ``adj``, or to
route the net with a full global route.

Route repair
------------

A full global route of the third pass's result, in a session of its own, gives the net guides on
M1 to M4 from its buffer to the SRAM's pin::

    rtx_ram_clk_0
    (
    121980 104880 122550 105450 M1
    121980 104880 125970 105450 M2
    125400 104880 125970 105450 M2
    125400 104880 125970 105450 M3
    125400 104880 125970 105450 M4

``flow/scripts/group_route_open.tcl`` therefore lists the nets without wires, runs a full global
route and a detailed route that keeps the wires of every routed net, and stops with an error if
any listed net is still without wires; with none listed it only writes the database on. It now
follows the second pass in ``make group-eco``. Its first run, on the third pass's result, began
before this commit (detailed routing's first round was 30% done with 59 violations) and had not
finished, so the partition's record stays on the third pass, with the net open.

Differences from the committed script
-------------------------------------

The first pass of run ``adj-eco`` made its edits before the incremental global route started,
and timed ``scan_en`` at speed. The committed script starts the incremental route first and, in
the ECO's own session only, cuts setup from ``scan_en``, which every
sign-off mode holds by case analysis. ``make group-eco`` runs the committed script twice, a full
pass and a resizing pass; the committed full pass has not been run.

Trials that did not serve
-------------------------

- Extracting parasitics in the ECO session from the routed database before the final report
  gave the same timing, but its detailed routing counted 425,244 violations 30% into the first
  round, against 577 from the final database. It was stopped, and the stage reads the final
  database and its SPEF.
- Setting placement estimates as the source for changed nets before reading the SPEF stopped the
  repair with ``EST-0104 inconsistent parasitics state``.

The whole ``signoff`` run on the result is in ``runs/signoff/rtx_link_group.txt``.
