.. =====================================================================
.. eighth-pass.rst
.. Run record, third make signoff from an empty build folder
.. =====================================================================

################################
eighth-pass
################################

1 Changes and their trials
==========================

Three misses of the seventh pass were taken to their causes and judged
on experiment builds (the stream from synthesis to global route, the tile
from synthesis to the tree and global route, both on the seventh pass's
partition views) before the clean build was started.

Stream input slew (``input1187/A`` 0.3208 ns at SS, limit 0.32; pending
after three moves on the routed stream). Global placement draws an input
buffer to its loads, and the port's driver in the constraints then drives
the whole wire from the pin. ``flow/global_place_post.tcl`` now puts each
input buffer that stands more than ``PORT_BUFFER_HOLD`` um from its pin
``PORT_BUFFER_HOLD_REACH`` um from it, clear of the macros, before
legalization and the resizer's repair (stream 60 and 40 um, tile 40 and
20 um). Input-buffer slew at the slow corner on placement parasitics
(``3_5_place_dp.odb``):

::

   stream                         seventh pass            trial
   buffers beyond 60 um           167                     1
   worst slew (its distance)      253.6 ps (142.3 um)     95.4 ps (61.0 um)
   global route overflow          0 (5 extra iterations)  0 (12 extra iterations)
   after global route's repair    setup +20.5 ps, hold -2.8 ps   setup +22.0 ps, hold +0.5 ps

Tile clock slew (78.3 ps at TT on 24 result-buffer pins, limit 60) and
port skew (67.7 ps). Trial 1 blocked the channel west of lane 3 and the
column east of it (rows cut, so that taps and end caps stand at the row
ends) below 25 um, then 40 um, under the lanes' north edge. The tree's
mending then had one net over its bound (29 in the seventh pass) and a
worst of 41.9 ps at SS, but the displaced logic went west under the
stream (719 to 1,220 cells in the channel between lanes 1 and 2, 49
before), the fetch candidates missed setup by 18.2 and 27.1 ps after the
tree, and global routing ended with 918 overflows on M4 and M6 over the
channel above lane 2. The blockage was withdrawn. The tree instead mends
at the tile to 50 ps at SS and splits every buffer-driven leaf that spans
more than 40 um (``CTS_CLOCK_SPAN_BOUND``), whatever its estimate. Trial 2
(that change, the held input buffers and the lane-edge bands): three
nets split in the first round, worst 33.3 ps at SS after the tree, setup
and hold met to their margins after the tree's repair, global route 0
overflow (4 extra iterations, as in the seventh pass), setup +2.9 ps and
hold met after its repair.

Tile router leftover (M2 spacing, ``u_lane3``/``net2633`` at (211.24,
148.69) um). The router ran an M3 wire on the track 27 nm west of lane 3's
west edge and turned on M2 there. Bands of 0.1 um on M1 to M3 along each
lane's west and east edges, as on the notch edge, keep wires a spacing
away.

Trial 2 was routed (3 threads, on the seventh pass's partition views):
the detailed route ended at 0 violations (14,398 / 1,899 / 1,538 / 40 /
5 / 5 / 0 over its iterations), where the seventh pass's had kept its one
M2 spacing from iteration 7 on. Clock pin slews on the routed tile,
extracted with the kit's RC rules in OpenROAD (``extract_parasitics``,
slow corner; not sign-off's extraction, which reads the typical corner
for this limit):

::

                                  seventh pass 5_route.odb    trial 2 5_route.odb
   worst register clock pin       87.7 ps (g_entry[31].entry_data[15])   42.1 ps (g_entry[24].entry_data[35])
   register clock pins over 60 ps 54 of 5,426                 0 of 5,426

2 Clean build
=============

``make signoff`` from a clone of commit ``4303290`` (the project's
working tree beside it, so that the ``lock`` check compares the locked
limits) into an empty build folder, started at 01:43 on the present
machine (15 cores). Stage times: synthesis to global route 01:43 to 02:07;
detailed routes 02:02 to 03:34 (lane 0 violations, the seventh pass's
iterations; stream 2), slower than in the seventh pass while the trial
tile was routed beside them; repair stages, views and the ECO'd lane's
stage by 04:36; the tile from 03:50, routed at 0 violations by 04:15 and
repaired at 04:17.

The run was not left to end as started; what was run again, and why:

- ``attn_stream`` gave SIGNOFF FAIL at 04:08 with every figure met: its
  one failure was ``pending/slew/*/SS``, "nothing fails under the pending
  row ... remove the row". Commit ``e7ed422`` emptied ``signoff/pending``
  and the stream's sign-off was run again on the same build (04:11 to
  04:38, SIGNOFF PASS). Both runs are recorded in ``runs/signoff.csv``.
- The tile's first sign-off run (from 04:17) had passed 26 checks,
  ``clocks`` and ``routing`` among them, and failed ``electrical`` on one
  pin: ``_15315_/A2`` 0.3205 ns at SS (limit 0.32), an AO21 in the channel
  west of lane 3 driven by an OR4x1 (L) 63 um away in the column east of
  it. The repair stage had listed the pin at 0.3205 after its swaps.
  Commit ``71585ff`` lets the repair stage take SLVT drivers for slow
  nets where the level allows SLVT (the tile); on a copy of this build's
  routed tile the stage swapped 35 drivers to SL and ``signoff run
  --only electrical`` passed (13 of 13). The first tile run was stopped
  at 04:38, before its DRC deck ended; ``make`` was stopped with it, and
  the tile's repair stage, the ECO'd tile and the two tiles' sign-off
  runs were made again in the same folder by the Makefile's own targets
  (``repair-tile``, ``eco-tile``, ``signoff-run-attn_tile``,
  ``signoff-run-attn_tile_eco``, with the partitions' finished targets
  held by ``make -o``) at ``71585ff``. The ECO'd lane's sign-off, already
  running, ended by itself (SIGNOFF PASS).
- The own checks were run by hand with the ``signoff-own`` recipe's
  commands, each as soon as its inputs existed.

So this build is not one uninterrupted ``make signoff``: the partitions
and the ECO'd lane come from the clean run at ``4303290`` (the stream's
verdict with the pending list of ``e7ed422``), the tiles from the resumed
targets at ``71585ff``.

Verdicts (``runs/signoff.csv`` from these runs):

::

   configuration    verdict                          setup / hold      notes
   attn_lane        SIGNOFF PASS, 28 checks          +9.47 / +4.80 ps  as in the seventh pass
   attn_stream      SIGNOFF PASS, 28 checks          +16.5 / +5.58 ps  worst slew 0.2875 ns at SS (was 0.3208)
   attn_lane_eco    SIGNOFF PASS, 29 checks          +12.0 / +4.30 ps  318 cells added
   attn_tile        SIGNOFF PASS, 29 checks          +35.3 / +5.04 ps  clock slew 36.1 ps at TT (was 78.3), port skew
                                                                       49.3 ps (limit 50, was 67.7), DRC deck 0, router 0
   attn_tile_eco    SIGNOFF PASS, 30 checks          +35.3 / +5.04 ps  the same top, frozen, with four ECO'd lanes

Own checks on this build:

::

   xcheck            PASS   no unknown control output in 1,447 cycles after reset
   scan_flush        PASS   12 chains flushed
   targets_lane      pass
   targets_stream    MISS   starting utilization 53.3 % against 52 % +- 0.34 points
                            (the locked outline; a listed miss)
   targets_tile      pass   (SLVT 35 cells of 197,070; channels 8.64 um)
   flat_timing       FAIL   func SS setup -2.2 ps, one path: scan_in[3] to
                            u_lane1/u_query.active_words[359]_reg/SI; hold and
                            every other mode and corner pass
   flat_timing_eco   PASS   func SS setup +2.1 ps, FF hold +2.8 ps (the ECO'd tile)
   clock_report      complete (skew and insertion delay at every level)

The flat miss: the tile's input buffer ``input219`` (BUFx2, R flavour)
drives 21.5 fF of wire from its place 20 um from the pin to lane 1's
``scan_in[1]`` (90.7 ps, 175 ps slew at SS), and inside the lane four hold
buffers follow; the tile's own sign-off times the same input against the
lane's view and passes. The flat run's reference is the top's own
register arrival (706.8 ps at SS, 55.7 ps later than the mean of every
register). Next: held input buffers that drive a partition pin sized up
(the repair stage's ``PORT_BUFFER_CELL``), or the lane's scan input hold
buffers reduced by its port budget.

Sign-off's lines for the tile's clocks (``build/signoff/attn_tile``):

::

   slew/func/TT          pass  36.071 ps (at most 60), u_result.g_entry[26].entry_data[56]_reg/CLK; 0 of 5421 pins over
   port_skew/func/SS/clk pass  0.049284 ns (at most 0.05), res_data[46]_reg/CLK at 0.7561, mean 0.7069; 0 of 546 port registers over
   port_skew/func/TT/clk pass  0.047492 ns (at most 0.05)
   drc deck              pass  ran 258 rules
   routing rules         pass  0 violations
   levels attn_stream    pass  build/signoff/attn_stream/report.json says PASS

The port skew passes by 0.7 ps at SS: the result register ``res_data[46]``
is clocked 49.3 ps after the mean. ``runs/signoff-summary.txt`` was
written by ``scripts/signoff_summary.py`` from these runs.

``signoff run --release`` (own ``--out`` folders, not recorded) on the
same build, at 05:40: ``attn_lane`` SIGNOFF PASS, 29 passed;
``attn_lane_eco`` SIGNOFF PASS, 30 passed; ``attn_stream`` SIGNOFF PASS,
29 passed. The tiles' release runs were not made for lack of time.

3 What was not checked
======================

- The tiles were not built by one uninterrupted ``make signoff`` (section
  2); a clean run at ``71585ff`` or later is needed for release 1.0.
- Flat timing of the frozen tile fails (section 2); it was not mended.
- The trial figures of section 1 come from OpenROAD's own extraction and
  estimates, not sign-off's; sign-off judged only the clean build.
- The split clock leaves also cloned a buffer that feeds lane 1's clock
  pin (``clkclone_31`` in the flat report's paths); the tile's sign-off and
  flat hold pass with it, and its effect on the lanes' insertion delay was
  not read apart.
