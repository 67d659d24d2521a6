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

``make signoff`` from a clone of commit ``4303290`` with an empty build
folder, started at 01:43 on the present machine (15 cores). The stream
held 203 input buffers at placement (the trial's figure; the build
repeats the trial to global route, 0 overflow, setup +22.0 ps and hold
+0.5 ps after its repair). The partitions' detailed routes ended at 0
(lane, the seventh pass's iterations) and 2 (stream) violations at about
03:34; the lane's route ran slower than in the seventh pass while the
trial tile was routed beside it. The verdicts follow in this record once
the run has ended.
