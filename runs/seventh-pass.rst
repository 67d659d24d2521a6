.. =====================================================================
.. seventh-pass.rst
.. Run record, second make signoff from an empty build folder
.. =====================================================================

################################
seventh-pass
################################

1 Runs
======

A second ``make signoff`` from a clean checkout into an empty build folder,
on a new machine of the same kind (15 cores, 48 GiB), in a clone beside the
project's working tree (so that the ``lock`` check compares the locked
limits).

Start A, commit ``8edca82``, 19:09: the repair stage's far-input-buffer
move (``flow/eco_ports.tcl``) enabled at the stream for buffers beyond
80 um, each put 40 um from its pin (``PORT_BUFFER_REACH``), against the
sixth pass's one slew miss (``input1187/A`` 0.3208 ns, section 2 of record
``sixth-pass``). The partitions were routed by 20:27 (lane) and 20:31
(stream) with the sixth pass's violation counts; the lane was repaired,
viewed and signed off (SIGNOFF PASS). At the stream, 51 buffers lay beyond
80 um (84.9 to 131.7 um), and the route of their nets stood at 1,974
violations after its first iteration. Start A was stopped at 20:40.

Start B, commit ``aa8bc08``, 20:43 in the same build folder: only buffers
whose input the repair stage's own slew report lists over the limit on
sign-off's parasitics are moved (``PORT_BUFFER_OVER_SLEW``): one,
``input1187``, from 94.9 um to 40 um from its pin, as a BUFx6f. The route
still stood at 751, then 710 violations after iterations 0 and 1, about
8 to 15 minutes each over the whole stream.

The cause is the router's, not the move's: ``drt::check_drc`` (3 threads,
own session) on the stream's final database of this build, before the
repair, finds 598 violations (398 ``Lef58EolKeepOut``, 91 metal spacing,
45 corner spacing, 44 end-of-line spacing, 20 minimum width; 298 on M2,
216 on M3), and the same 598 after the repair's swaps, where the base
route had ended at 2 (two M6 spacings between the clock and two east-edge
pins). An incremental route on the database read back re-checks the whole
block and works on all of them. Sign-off's deck had passed the sixth
pass's stream, built the same way.

Commit ``af8c4a3``: at the stream the stage runs three route iterations,
and a move stands when none of the violations left names a net that the
stage routed; the others are left to sign-off's DRC, and their count is
printed and written to the stage's status file. Start B was stopped at
21:32 and ``make repair-stream`` run alone on ``af8c4a3`` in the same
folder, while start B's ECO'd lane stage, already running, finished
(21:57). Its route stood again at 751 and 710 after iterations 0 and 1
(the same figures: the route repeats), then stopped on a pin without
access on a net it had not touched (``u_value_bank.g_ram[2].u_ram.addr[4]_reg/SI``,
``net10297``); with that net's wires removed the route began again from
18,473 violations. It was stopped at 22:28: three moves of input buffers
on the routed stream have now failed in its router, and the next one
(holding the buffers near their pins before routing) needs the stream
built again from placement.

Start C, commit ``81ac1f4`` (the move disabled at the stream again), 22:29,
``make -o eco-lane signoff`` in the same folder: the partitions' stages up
to their final reports were found done and the repair stage ran again at
both partitions (its key includes ``flow/eco_ports.tcl``). The ``-o
eco-lane`` did not reach the sub-make that builds the levels, and the
ECO'd lane's 63-minute stage ran again (it has no content key); its input,
the lane's repaired database, was the same file as in start B (SHA-1
``2a953011...`` in both). The stream's slew miss was entered in
``signoff/pending`` (commit ``cdbd1e6``, pulled into the clone before the
stream's sign-off run) after its third attempt.

2 The router's re-check
=======================

``drt::check_drc`` (own session, 3 threads) on databases of this build:

.. code-block:: text

   database                                      violations   the route's own last count
   stream base 5_2_route.odb (after detailed route)     598   2 (iteration 63)
   stream base 6_final.odb                              598
   stream repair 6_1_fill.odb (after the swaps)         598

   of the 598: Lef58EolKeepOut 398, metal spacing 91, corner spacing 45,
   Lef58SpacingEndOfLine 44, minimum width 20; M2 298, M3 216, M5 46, M4 38;
   194 of them name nets of u_normalizer.g_element

The database that the router writes at the end of its route reads back
with 598 violations in the router's own check, and an incremental route on
it starts from them; the third pass's and sixth pass's stream, built the
same way, passed sign-off's DRC. Any change on the routed stream that goes
through the detailed router therefore meets these first. Why the read-back
differs from the router's last count was not found.

3 Results of start C
====================

.. code-block:: text

   lane, detailed route    11,355 / 1,611 / 1,224 / 48 / 3 / 2 / 2 / 0 (4 threads, 4,076 s; start A)
   stream, detailed route  17,656 / 3,018 / 2,299 / ... / 2 after 64 iterations (11 threads, 3,692 s; start A)
   tile, detailed route    14,267 / 1,885 / 1,476 / 29 / 4 / 4 / 1, then 1 to the end (8 threads, 1,091 s)

   attn_lane     SIGNOFF PASS, 28 passed (lock compared): setup +9.47 ps, hold +4.80 ps,
                 5,026.8 um2 of cells; the fourth and sixth passes' figures (starts A and C alike)
   attn_stream   SIGNOFF OPEN, 27 passed, open: electrical (the pending row):
                 slew/func/SS and slew/shift/SS, input1187/A 0.3208 ns (at most 0.32);
                 setup +18.57 ps, hold +3.83 ps, 6,342 um2 of cells: the sixth pass's figures
   attn_tile     repair stage: four scan-input buffers moved to their pins, their 8 nets
                 routed again; the route kept the one violation that the tile's own route
                 had ended with, so the moves stood
                 sign-off: SIGNOFF FAIL, 26 passed; failed: routing, clocks (section 4);
                 open: levels (the stream's verdict is OPEN); DRC (198 windows, 2,494 s) and
                 LVS passed; setup +28.1 ps, hold +5.4 ps, 3,393.2 um2 of the top's own cells
   attn_lane_eco SIGNOFF PASS, 29 passed (frozen, equivalence, bench among them):
                 setup +12.0 ps, hold +4.30 ps, 5,066.1 um2 of cells: the fifth pass's figures
   attn_tile_eco SIGNOFF FAIL, 27 passed (frozen: 25 of 25, the top untouched); failed:
                 routing, clocks, the tile's misses on the same top; open: levels;
                 setup +28.1 ps, hold +5.4 ps

Each run recorded its figures in ``runs/signoff.csv`` as it ended; that
file holds this build's records of all five configurations.

The repeated figures show that a level whose inputs are unchanged is built
again to the same database at the same thread count.

4 The tile's misses
===================

.. code-block:: text

   fail port_skew/func/SS/clk: 0.067696 ns (at most 0.05),
        u_result.g_entry[27].entry_data[34]_reg/CLK at 0.7735, mean 0.7058; 1 of 546 port registers over
   fail slew/func/TT: 78.263 ps (at most 60), u_result.g_entry[31].entry_data[15]_reg/CLK; 24 of 5421 pins over
   fail port_skew/func/TT/clk: 0.056017 ns (at most 0.05), the same register
   fail slew/shift/TT: 78.263 ps (at most 60), the same pins
   fail rules/Metal_Spacing/M2: 1, inst:u_lane3 and net2633 at 211.242 148.689 um

The clock misses are in the result buffer's gated banks (record
``tile-closure``: 84.6 ps on the first pass). The fifth pass's tile, whose placement was the fourth pass's, read 33.8 ps
there; this tile, built on the partitions' derated views, places the
result buffer differently, and a gated bank's leaves again reach 78 ps.
The leaf nets of both registers, read from the tile's repaired database
(own openroad session):

.. code-block:: text

   g_entry[31].entry_data[15]_reg  leaf clknet_4_8_0_..g_entry[31].entry_clk, BUFx8 at (209.9, 155.8) um,
                                   3 sinks at x 205.3 to 209.5, y 87.5 to 156.3 um;
                                   fed by clkbuf_2_2_0 (BUFx8) at (228.9, 171.7), fan-out 6
   g_entry[27].entry_data[34]_reg  leaf clknet_4_0_0_..g_entry[27].entry_clk, BUFx8 at (235.2, 156.1) um,
                                   3 sinks at x 204.8 to 235.9, y 131.5 to 156.1 um;
                                   fed by clkbuf_2_0_0 (BUFx8) at (270.8, 156.1), fan-out 7

A gated bank's registers lie in the top region and down the column
channels between the lanes (x about 205 um lies in the channel west of
lane 3, whose lower end is at y = 87.5 um), and the tree builder hangs
registers up to 69 um apart on one leaf buffer: the wire gives the slew,
and the far register's late clock gives the skew. The cause to remove is
the result buffer's registers in the channels below the top region (a
placement blockage or a region for ``u_result``), or leaves of a smaller
diameter for the gated nets; neither was tried in this pass.

The M2 spacing is the detailed router's own leftover: the tile's route
reported this one violation from its seventh iteration to its last
(``5_route_drc.rpt``: metal spacing, ``inst:u_lane3 net:net2633``, (211.235,
148.608) um on M2), on a net beside lane 3's west-edge pins; the repair
stage's route kept it, and sign-off's deck finds it. The sixth pass stopped
on the same violation, which was taken then for one that the moved
buffers' nets had made. Record ``tile-final`` gives such a spacing in the same
column (``net2969`` at (283.9, 148.3) um) on an earlier pass.

5 What was not run or not checked
=================================

- The own checks (flat timing of both tiles, scan flush, four-state check,
  targets, clock report) start after all five sign-off runs; they were
  still running when this record was written, and their results are not
  recorded. ``signoff run --release`` was not run.
- Why the stream's database reads back with 598 violations in the router's
  own check, where its route ended at 2, was not found; the lane's and the
  tile's databases were not checked that way.
- Of the tile's clock tree, only the two leaf nets above were read.
- CI was not run on the commits of this pass.
