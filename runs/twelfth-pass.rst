.. =====================================================================
.. twelfth-pass.rst
.. Run record, make signoff from an empty build folder with the reset fix of the tile's ports, stopped and resumed
.. =====================================================================

################################
twelfth-pass
################################

1 What the build carried
========================

Two changes since release 1.0 (``84d4efc``) reach the layout:

- The top's port registers. ``cmd_ready``, ``req_valid`` and
  ``res_valid`` are cleared by ``rst_tile_n``, one cycle before
  ``rst_top_n``, so that they are low from cycle 2 of a reset (counting
  the first cycle with ``rst_n`` low as cycle 0) and no beat transfers
  at the edge at which the logic behind a port resets (``d76f01f``).
  Before it the three registers fell in cycle 3, and a beat offered in
  cycle 2 transferred and was lost. The tile bench's run
  ``reset_ports`` failed on the RTL before the change at all three ports
  and passes after it, as do the other twelve runs.
- The stream partition's settings are again those of release 1.0
  (``a34483c``). The settings of ``193d3bb`` and ``3a1db4b`` (xp gates,
  rows 1.3 um below the macros, leaf bounds, a second hold pass, port
  skew swaps) were not signed off: the clean build of ``193d3bb`` failed
  at the stream (record ``eleventh-pass``), and ``3a1db4b`` was tried
  only through global route. The stream's inputs are byte for byte those
  of ``84d4efc``, so its layout at the same thread count is expected to
  repeat the tenth pass's.

The lane's and the ECO'd lane's inputs are those of ``84d4efc`` as well.

2 The build's first part
========================

``make signoff`` from a clone of commit ``d76f01f`` into an empty build
folder, started at 08:32 UTC on 2026-12-24 on the present machine (15
cores). While it ran, the clone's checkout was moved twice without
restarting make: to ``7da669b`` at 09:42 and to ``4da7e61`` at 10:32. Both
commits change only ``doc/`` and ``tests/`` (the tile bench and the fetch
unit's bench), which no flow stage reads, and no sign-off run had started
by then. The project's CI ran on the same machine for part of the time.

The session stopped at about 14:08 UTC, during the tile's detailed route
and the ECO'd lane's stage, and every run ended with it; the clone was
lost, and the build folder stayed. Stage times from the logs:

::

   partitions' global route ends               09:04 (lane), 09:11 (stream)
   partitions' detailed route ends             12:38 (lane), 12:34 (stream)
   partitions' views written                   12:53 (lane), 12:58 (stream)
   attn_lane sign-off ends                     13:23
   attn_stream sign-off ends                   13:48
   tile: tree 13:14, global route 13:39, detailed route not ended
   ECO'd lane                                  not ended

Verdicts reached by then (their ``--record`` rows were lost with the
clone):

::

   configuration    verdict                          setup / hold
   attn_lane        SIGNOFF PASS, 28 checks          +9.47 / +4.80 ps
   attn_stream      SIGNOFF PASS, 28 checks          +16.5 / +5.58 ps

The lane and the stream repeated the tenth pass's figures (the stream's
``figures`` line is the tenth pass's to the last digit), as their inputs
and thread counts are the same.

3 A second build, stopped
=========================

In the next session, ``make signoff`` was started again from a clone of
``844e539`` (the flow inputs of ``d76f01f``) into a new empty build
folder at 15:10 UTC. The partitions' detailed route ran far slower than
in the tenth pass, which routed each partition in about 80 minutes: the
lane's first two iterations took 44 and 62 minutes, and the stream's 28
and 43, with the same violation counts as in the first part. At 17:36,
with both partitions still in their third iteration, the build was
stopped, since at that pace it could not have ended within the session,
and the first build was resumed instead (section 4). Nothing of the
second build was read but these logs.

4 The build resumed
===================

At 17:37 the first build was resumed. A new clone of ``0fc4203`` was made
at the first clone's path, its tracked files were dated to the first
clone's time (08:32:25 UTC) as a fresh clone at that time would have
been, ``build`` was linked to the first build's folder, and ``make
signoff`` was run in it and left to end as started. ``0fc4203`` differs
from ``4da7e61``, at which the first part stopped, only in
``scripts/ci.sh``, ``.ci/run`` and the README. Make redid what was
missing or older than its inputs:

- the partitions' views, which are written on every run, and with them
  the tile from synthesis, whose synthesis reads them;
- the ECO'd lane's stage, which has no content key;
- every sign-off run, and the own checks.

The partitions' finished stages and their repair stage (content key
unchanged) were kept. Stage times from the logs:

::

   partitions' views written                   17:40 (lane), 17:42 (stream)
   attn_lane sign-off ends                     18:10
   attn_stream sign-off ends                   18:34
   tile: synthesis 17:44, placement 17:57, tree 18:01,
         global route 18:25, detailed route 18:55 (0 violations),
         final report 18:59, repair 19:07
   ECO'd lane (make eco-lane) ends             19:50 (window route 2 h 01 min)
   ECO'd tile views and GDS                    19:51
   attn_lane_eco sign-off ends                 20:14
   attn_tile sign-off ends                     20:27
   attn_tile_eco sign-off ends                 21:23
   own checks end                              21:55

The lane and the stream signed off again with the tenth pass's figures:
their ``--record`` rows left ``runs/signoff.csv`` unchanged.

The tile's repair stage (``build/flow/attn_tile/logs/asap7/attn_tile/repair``):

::

   eco: 49 drivers of slow nets swapped to L
   eco: 31 drivers of slow nets swapped to SL
   eco: port skew round 0, 546 port registers, worst 40.6 ps from the mean, 1 over 40 ps, 1 clock buffers swapped to SL
   eco: port skew round 1, 546 port registers, worst 34.0 ps from the mean, 0 over 40 ps, 0 clock buffers swapped to SL
   eco: setup round 0, 22 drivers swapped to SL
   eco: hold round 0, 63 paths slowed by an R cell
   eco: after swaps, setup met, hold met, 16 slow nets
   eco: WARNING misses remain that need new cells
   eco: 184 swaps made, every routed net keeps its wires

The warning counts the 16 nets whose slew stays above the stage's own
bound of 288 ps (the 320 ps limit less the 10 % ``ECO_SLEW_MARGIN``);
sign-off's ``electrical`` check holds them to 320 ps. The tenth pass's
stage left 12.

Verdicts (``runs/signoff.csv`` as recorded by these runs;
``runs/signoff-summary.txt`` written by ``scripts/signoff_summary.py``
from them):

::

   configuration    verdict                          setup / hold
   attn_lane        SIGNOFF PASS, 28 checks          +9.47 / +4.80 ps
   attn_stream      SIGNOFF PASS, 28 checks          +16.5 / +5.58 ps
   attn_lane_eco    SIGNOFF PASS, 29 checks          +12.0 / +4.30 ps
   attn_tile        SIGNOFF PASS, 29 checks          +19.5 / +2.47 ps
   attn_tile_eco    SIGNOFF PASS, 30 checks          +21.7 / +2.47 ps

The tile is a new layout, since its RTL changed. Against the tenth pass:

::

   figure                        tenth-pass               twelfth-pass
   setup at SS                   +21.2 ps                 +19.5 ps (res_ready to returned[4]_reg/D)
   hold at FF                    +5.01 ps                 +2.47 ps (inside the result buffer)
   port skew SS / TT / FF        28.6 / 32.5 / 36.0 ps    23.0 / 15.4 / 12.2 ps
   clock slew at TT              53.1 ps                  50.4 ps
   IR drop VDD / VSS             2.43 / 1.54 %            2.43 / 1.54 %
   synthesized cells (top)       12,951                   12,950
   cells as placed (top)         19,031                   19,042

Hold at FF at the tile is met by 2.5 ps, half of the tenth pass's margin;
the worst path is a register-to-register path inside the result buffer,
not a port.

Own checks on this build (``build/signoff/own``):

::

   xcheck            PASS   no unknown control output in 1,447 cycles after reset
   scan_flush        PASS   12 chains flushed
   targets_lane      PASS   starting utilization 54.2 %
   targets_stream    MISS   starting utilization 53.3 % against 52 % +- 0.34 (signoff/pending)
   targets_tile      PASS   channels 8.64 um; SLVT 54 cells, 0.3 % of the top's own, 0.0 % of 197,293
   flat_timing       PASS   func SS setup +16.5 ps, func FF hold +2.5 ps; tenth pass +5.9 / +5.0 ps
   flat_timing_eco   PASS   +16.5 / +2.5 ps; tenth pass +9.8 / +5.0 ps
   clock_report      PASS   complete at every level and corner

``make signoff`` ended at 21:55 with exit status 2: its last step,
``scripts/signoff_summary.py``, fails because ``targets_stream`` fails.
The summary's header reads "at 0fc4203 with local changes": the one
local change in the clone was ``runs/signoff.csv``, which the sign-off
runs' ``--record`` wrote (the two tiles' rows; the other rows came out equal).

A picture of the routed tile from this build's final database is
``tile-twelfth.png`` (``flow/picture.py attn_tile``).

5 What was not checked
======================

- The build was not one uninterrupted run: it was stopped by the end of
  a session and resumed in a new clone (sections 2 and 4). Every stage
  that make redid ran from the committed files, and every sign-off run and
  own check ran on the resumed build.
- ``signoff run --release`` and ``make handoff`` were not run on this
  build.
- The DRC deck ran on the windows that sign-off draws, not on the whole
  die.
- Port skew at TT and FF is not a target of the repair stage.
