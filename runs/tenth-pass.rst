.. =====================================================================
.. tenth-pass.rst
.. Run record, fifth make signoff from an empty build folder (release 1.0)
.. =====================================================================

################################
tenth-pass
################################

1 What the build carried
========================

One change since the ninth pass's clean build: the repair stage's port
skew swaps (``260583d``, ``ECO_PORT_SKEW_BOUND`` = 40 ps at the tile; the
cause and the trial are in record ``ninth-pass``, section 2). The other
commits up to ``84d4efc`` change records and documents only.

2 Clean build
=============

``make signoff`` from a clone of commit ``84d4efc`` into an empty build
folder, started at 12:35 UTC on the present machine (15 cores) and left
to end as started; it ended at 17:10. Stage times from the logs:

::

   partitions' global route ends               12:51 (lane), 12:55 (stream)
   partitions' detailed route ends             14:11 (lane), 14:12 (stream)
   partitions' views written                   14:21 (lane), 14:27 (stream)
   attn_lane sign-off ends                     14:39
   attn_stream sign-off ends                   15:13
   tile: tree 14:38, global route 14:43, detailed route 15:16, repair 15:22
   ECO'd lane (make eco-lane) ends             15:47
   attn_lane_eco sign-off ends                 16:02
   attn_tile sign-off ends                     16:14
   attn_tile_eco sign-off ends                 16:48
   own checks end                              17:10

The partitions took the ninth pass's route (the same figures at every
check of the lane, the stream and the ECO'd lane). The tile's repair
stage ran the port skew swaps as in the trial, to the same figures:

::

   eco: port skew round 0, 546 port registers, worst 63.8 ps from the mean, 4 over 40 ps, 4 clock buffers swapped to SL
   eco: port skew round 1, 546 port registers, worst 52.9 ps from the mean, 4 over 40 ps, 2 clock buffers swapped to SL
   eco: port skew round 2, 546 port registers, worst 41.5 ps from the mean, 1 over 40 ps, 1 clock buffers swapped to SL
   eco: port skew round 3, 546 port registers, worst 32.1 ps from the mean, 0 over 40 ps, 0 clock buffers swapped to SL
   eco: setup round 0, 4 drivers swapped to SL
   eco: hold round 0, 42 paths slowed by an R cell
   eco: after swaps, setup met, hold met, 12 slow nets

Verdicts (``runs/signoff.csv`` recorded by these runs;
``runs/signoff-summary.txt`` written by ``scripts/signoff_summary.py``
from them):

::

   configuration    verdict                          setup / hold
   attn_lane        SIGNOFF PASS, 28 checks          +9.47 / +4.80 ps
   attn_stream      SIGNOFF PASS, 28 checks          +16.5 / +5.58 ps
   attn_lane_eco    SIGNOFF PASS, 29 checks          +12.0 / +4.30 ps
   attn_tile        SIGNOFF PASS, 29 checks          +21.2 / +5.01 ps
   attn_tile_eco    SIGNOFF PASS, 30 checks          +21.4 / +4.98 ps

Port skew at the tile, before and after (sign-off's ``clocks`` check,
func mode, limit 50 ps):

::

   corner   ninth-pass (no swaps)                       tenth-pass
   SS       57.8 ps, u_result.out_status_reg, 3 over    28.6 ps, u_result.out_status_reg, 0 over
   TT       49.8 ps, the same register, 0 over          32.5 ps, the same register
   FF       46.0 ps, the same register, 0 over          36.0 ps, the same register

The swaps work on the slow corner's timing; they gain 29.2 ps at SS,
17.3 ps at TT and 10.0 ps at FF, so FF is now the worst corner, with
14 ps left against 21 ps at SS. Setup at the tile moved from +22.8 to
+21.2 ps and hold from +4.70 to +5.01 ps.

Own checks on this build (``build/signoff/own``):

::

   xcheck            PASS   no unknown control output in 1,447 cycles after reset
   scan_flush        PASS   12 chains, 35,790 scan flops
   targets_lane      PASS   starting utilization 54.2 %
   targets_stream    MISS   starting utilization 53.3 % against 52 % (locked outline; listed miss)
   targets_tile      PASS   channels 8.64 um; SLVT 52 cells, 0.3 % of the top's own, 0.0 % of 197,282
   flat_timing       PASS   func SS setup +5.9 ps (scan_in[1] into u_lane0/u_query.active_words[359]_reg),
                            func FF hold +5.0 ps (inside the result buffer); ninth pass +4.9 / +1.8 ps
   flat_timing_eco   PASS   +9.8 / +5.0 ps; ninth pass +8.8 / +1.8 ps
   clock_report      PASS   complete at every level and corner

The summary's header reads "at 84d4efc with local changes": the one
local change in the clone was ``runs/signoff.csv``, which the sign-off
runs' ``--record`` wrote.

``signoff run --release`` on this build, each with its own ``--out``
folder (not recorded):

::

   attn_lane       SIGNOFF PASS, 29 passed    14:50 to 15:10
   attn_stream     SIGNOFF PASS, 29 passed    15:15 to 15:40
   attn_lane_eco   SIGNOFF PASS, 30 passed    16:22 to 16:35
   attn_tile       SIGNOFF PASS, 30 passed    16:22 to 17:06
   attn_tile_eco   SIGNOFF PASS, 31 passed    16:49 to 17:27


A picture of the routed tile from this build's final database is
``tile-tenth.png`` (``flow/picture.py attn_tile``).

``make handoff`` on this build (17:10 to 17:14): every level, frozen and
ECO'd, written to ``build/handoff`` (lane, stream and ECO'd lane 12 files
each with the partition budgets, the tiles 10 each, and a MANIFEST.txt
in each folder).

3 What was not checked
======================

- The DRC deck ran on the windows that sign-off draws (tile 198 of 986,
  lane 36 of 112, stream 65 of 323), not on the whole die.
- Port skew at FF and TT is not a target of the repair stage; FF passes
  by 14 ps.
- The hand-off views were written and listed, not read back into another
  tool on this build.
