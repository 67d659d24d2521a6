.. =====================================================================
.. eleventh-pass.rst
.. Run record, stream synthesized with xp5 and xp67 gates
.. =====================================================================

################################
eleventh-pass
################################

1 Starting utilization of the stream
====================================

Release 1.0 left one own-check miss. ``scripts/check_targets.py stream``
read a starting utilization of 53.3 % against the specification's 52 %
(tolerance 0.34 points, floorplan plan section 2.1): 4,952 um2 of
synthesized cells and 11,236 um2 of macros in a core of 30,366 um2. The
outline is locked, and the die area goal is a maximum, so only the
synthesized cell area can move, by at least 295 um2 (6 %).

Synthesis trials of the frozen stream, each read from ``1_synth.odb``:

::

   cell set                                        cells    cell area   start
   platform's list (release 1.0)                   34,426   4,952 um2   53.3 %
   ABC area script, platform's list                40,104   5,498 um2   55.0 %
   every xp gate free                              35,052   4,435 um2   51.6 %
   xp33, xp25, xp2 barred                          34,831   4,467 um2   51.7 %
   xp33, xp25, xp2 and HB delay cells barred       34,831   4,486 um2   51.8 %

The ABC area script maps with ``map -B 0.9`` and gives more area than the
speed script's ``&nf`` rounds. The xp5 and xp67 gates are 0.63 to 0.82
times the area of the forms that the platform's list leaves (OAI21xp5
0.073 um2 against 0.117 um2 for OAI21x1, XNOR2xp5 0.131 um2 against
0.160 um2 for XNOR2x2). The last set was taken
(``193d3bb``), since it keeps the weakest gates and the hold repair's
cells as in the lane and the tile.

2 Clean build
=============

``make signoff`` from a clone of ``193d3bb`` into an empty build folder,
started at 18:42 UTC. The lane repeated the tenth pass to the figure, as it
must at the same thread count. The stream:

::

   [INFO IFP-0104] Effective utilization:                0.518
   [INFO GPL-1012] Total routability artificial inflation: 2403.98 (+45.50%)
   [INFO RSZ-0032] Inserted 4582 hold buffers.
   [INFO GRT-0018] Total wirelength: 500327 um

Global placement inflated the smaller cells three times as much as
before (856.79 um2, +14.58 %, in the tenth pass) for a final congestion of
1.22 in both. Global route had no overflow, and setup met the flow's 20 ps
margin after the tree and after global route. The detailed route took 93
minutes against 77 and ended on 2 violations, as before.

Sign-off of the stream (``build/signoff/attn_stream``):

::

   FAIL  ir      drop/VSS 0.557 % (at most 0.5), 3.9 mV at _22889_ (50.76, 81.27)
   FAIL  clocks  port_skew/func/SS/clk 0.050437 ns (at most 0.05), page_num_q[2]_reg/CLK at 0.4698, mean 0.4194
                 slew/func/TT 70.45 ps (at most 60), u_issue.g_copy[0].u_copy/sl_key[6]_reg/CLK; 2 of 7497 pins over

The following table compares the stream's figures with the tenth pass.

.. table:: Stream partition, tenth and eleventh pass

   =========================  ===============  ===============
   Figure                     tenth-pass       eleventh-pass
   =========================  ===============  ===============
   Starting utilization       53.3 %           51.8 %
   Synthesized cells          34,418           34,823
   Cells as placed            42,419           44,190
   Cell area, sign-off        6,367.9 um2      5,980.6 um2
   Setup at SS                +16.5 ps         +21.6 ps
   Hold at FF                 +5.6 ps          +5.3 ps
   Static IR drop, VSS        0.345 %          0.557 %
   Clock slew at TT           57.4 ps          70.5 ps
   Port skew at SS / TT / FF  44.2 / 34.6 /    50.4 / 47.1 /
                              29.5 ps          46.2 ps
   Power                      75.0 mW          74.9 mW
   Verdict                    SIGNOFF PASS     SIGNOFF FAIL
   =========================  ===============  ===============

The build went on past the stream. Verdicts (``build/signoff``; the runs'
``--record`` rows stayed in the clone and are not committed, since
``runs/signoff.csv`` keeps the release's figures):

::

   configuration    verdict                                     setup / hold
   attn_lane        SIGNOFF PASS, 28 checks                     +9.47 / +4.80 ps
   attn_stream      SIGNOFF FAIL, 26 passed, ir and clocks      +21.6 / +5.28 ps
   attn_lane_eco    SIGNOFF PASS, 29 checks                     +12.0 / +4.30 ps
   attn_tile        SIGNOFF FAIL, 28 passed, levels (stream)    +16.2 / +5.55 ps
   attn_tile_eco    not ended: the session stopped at about 23:10 UTC,
                    during its sign-off run, and the machine was replaced

At the tile, port skew read 40.8 ps at SS, 32.2 ps at TT and 28.9 ps at
FF, and the drop 2.43 % on VDD at ``u_stream`` and 1.54 % on VSS; with the
stream's own 0.37 % on VDD the two add to 2.80 % (limit 3).

The project's own checks (``make signoff-own``: four-state check, scan
flush, targets, flat timing, clock report) did not run on this build, since
``make signoff`` starts them after the last configuration. The targets
script was run by hand with ``--stage final`` on the stream and the tile:
both PASS.

3 Causes
========

Static IR drop. The drop lies along one M1 VSS rail, y = 81.27 um, from x
= 35 to 55 um and from 120 to 135 um, under the key and value macros. The
macros stand at y = 82.32 um and rows end 1.0 um below them, so the last
full row spans 81.00 to 81.27 um. The database has no M2-to-M5 via stack
on the VSS rail at 81.27 um, 1.05 um below the macros, and the core's M5
straps end at the last via below it (y = 80.75 um). A stack there would
reach past the 1.0 um halo of the macro grid, which is the likely reason.
That rail is therefore fed along M1 and M2 from the pin channels between
the macro pairs, up to 45 um away. The tenth pass's placement put 30 cells
in that row and read 0.55 mV at that spot; this one put 74 there (97 in
the row below) and read 3.9 mV. The picture of the routed stream
(``stream-eleventh.png``, ``flow/picture.py attn_stream`` on this build's
final database) shows the logic packed against the macros' lower edge from
key 1 to value 3, with the south-west quarter nearly empty.

Clock slew. A slice copy's gated bank (``u_issue.g_copy[0].u_copy``) had
one leaf buffer, a BUFx12 at (116.2, 6.2) um, driving eleven flops over 59
um of the south edge, where the copy's port registers stand by their pins.
The stream's tree was mended to 60 ps at the slow corner on placement
parasitics, with no bound on a leaf's length, and this leaf read 70.5 ps
at TT once routed. The tile met the same fault in run seventh-pass.

Port skew. ``page_num_q[2]_reg`` at the east edge is clocked through a
BUFx8 branch whose ten loads span 65 by 89 um, 50.4 ps after the port
registers' mean. The stream had passed by 5.8 ps in the passes before,
and the new tree also spread the port registers at TT and FF.

4 Fixes for the next build
==========================

The stream's settings take three fixes, each of a kind that has served
elsewhere in the project:

- Rows end 1.3 um below a macro (``MACRO_ROWS_HALO_Y``), one row lower
  than before, so that every row's rails meet a strap. The last row then
  spans 80.73 to 81.00 um, and both its rails carry via stacks to M5.
- The tree's leaves are mended to 50 ps at the slow corner, and every
  buffer-driven leaf longer than 40 um is split (``CTS_CLOCK_SLEW_BOUND``,
  ``CTS_CLOCK_SPAN_BOUND``), as at the tile since run eighth-pass.
- The repair stage swaps clock buffers of port registers more than
  40 ps after the mean to SLVT (``ECO_PORT_SKEW_BOUND``), as at the tile
  since run tenth-pass.

Two trials of the stream from a clone with these settings ran at 4
threads through global route, the second with the tree's hold repair run
twice (``CTS_HOLD_SECOND_PASS``, as at the tile). The following table
compares them with the build. Hold is the flow's own, which asks 15 ps
more of the scan inputs than sign-off does; its worst endpoints are the
scan registers of the slice copies that ``scan_in[0]`` and ``scan_in[1]``
feed.

.. table:: Stream trials of the fixes, to global route

   ======================================  =============  ============  ============
   Figure                                  eleventh-pass  trial 1       trial 2
   ======================================  =============  ============  ============
   Last full row below the macros          81.00 um       80.73 um      80.73 um
   Clock slew after mending, SS            50.7 ps        44.8 ps       44.8 ps
   Leaf drivers cloned                     0              13            13
   Hold buffers, tree / global route       4,582 / 381    5,600 / 187   5,601 / 89
   Overflow                                0              0             0
   Setup at global route                   +21.4 ps       +19.0 ps      +19.1 ps
   Hold at global route (flow's view)      +7.8 ps        -10.2 ps      -5.7 ps
   ======================================  =============  ============  ============

In trial 1, the register that ends the worst path,
``u_issue.g_copy[1].u_copy/sl_key[55]_reg``, is clocked 45 ps after the
register that the scan inputs' budget refers to (fast corner, placement
parasitics), and hold repair stops short of it (RSZ-0064) in both
trials. Whether the split leaves caused that was not checked. In sign-off's terms, without the 15 ps, the worst reads about
+5 ps and +9 ps. The settings of trial 2 were kept. The port skew swaps
act on the routed database and could not be tried before routing.

OpenROAD's own drop analysis (``analyze_power_grid -net VSS -corner
slow`` on the global-route database, the flow's default activity, the
partition's M6 straps as sources) stands in for sign-off's before
routing. It read the build's stream at 0.57 %, at the same rail and
cells as sign-off (``_22884_`` at (51.9, 81.27) um, 3.98 mV), and trial 2
at 0.46 % (3.22 mV at (149.5, 80.73) um, in element 7 of the normalizer
below a value macro), and at most 0.47 mV in the rows under the key
macros where the build read 3.98 mV. At
that new spot the analysis read 2.1 mV on the build's stream, where
sign-off read 1.3 mV, so the analysis is not an exact stand-in.

5 What was not checked
======================

- The fixes were tried through global route only. Their effect on the
  routed stream's drop, clock slew and port skew rests on the next clean
  build.
- The ECO'd tile's sign-off and the own checks of this build did not end
  (section 2), and the stream was not signed off with the fixes.
