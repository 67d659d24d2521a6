.. =====================================================================
.. sixth-pass.rst
.. Run record, make signoff from an empty build folder
.. =====================================================================

################################
sixth-pass
################################

1 Runs
======

Every figure that the README gave up to the fifth pass comes from levels
built stage by stage across passes (records ``third-pass``,
``fourth-pass``, ``fifth-pass``). This pass builds every level from a clean
checkout into an empty build folder.

Attempt A, commit ``c68d753``: the partitions' part of ``make signoff``
(``make -j2 signoff-run-attn_lane signoff-run-attn_stream``), lane at 4
threads, stream at 11, beside a trial of the tile at the lowest priority
(section 5). The machine was shut down after about four hours, with both
detailed routes still running; nothing of that build was kept. What was
read from its logs before then is in sections 2 and 5.

Attempt B, commit ``27d758f``, on a new machine of the same kind (15
cores, 48 GiB): ``make signoff`` in a fresh clone with an empty build
folder, started at 11:25. It stopped after 1 h 15 min at the stream's
repair stage:

.. code-block:: text

   eco_ports: no PORT_BUFFER_DISTANCE, nothing to move
   Error: eco_ports.tcl, 20 invoked "return" outside of a proc.
   make[1]: *** [Makefile:103: repair-stream] Error 2

``flow/eco_ports.tcl`` (moving far input buffers to their pins) had run
only at the tile, which sets ``PORT_BUFFER_DISTANCE``; at the partitions
it leaves early, and openroad, which runs the file as a script, refuses a
``return`` outside a procedure. Commit ``abac5ab`` puts the stage's work in
a procedure (run bare without the variable, the old file fails with that
error and the new one prints ``nothing to move``). The clone was brought to
``abac5ab`` and ``make signoff`` started again at 14:59 in the same build
folder: the partitions' stages up to the final report were found done (no
input of theirs changed), and the repair stage, whose key includes
``flow/eco_ports.tcl``, ran again at both partitions. Everything from the
repair stage on, at every level, comes from this second start.

2 Reproducibility
=================

The clean build repeats the earlier builds where their inputs are equal:

.. code-block:: text

   lane, detailed route       11,355 / 1,611 / 1,224 / 48 after iterations 0 to 3, 0 after 8
                              (fourth pass at 12 threads and attempt A at 4: the same)
   lane, repair stage         worst slack max -22.6 -> +20.7 ps, min -20.3 ps (flow constraints),
                              as in the fourth pass
   lane, sign-off             setup +9.47 ps, hold +4.80 ps, 5,026.8 um2 of cells: the fourth pass's
   stream, detailed route     17,656 / 3,018 / 2,299 / 96 after iterations 0 to 3 (attempt A: the
                              same), 2 violations left after 64 iterations (third pass: 2 after 60)

3 Time of a make signoff
========================

Stage times of attempt B, wall clock at the Makefile's thread counts:

.. code-block:: text

   stage                              lane (4 threads)            stream (11 threads)
   synthesis to global route          10 min                      11 min
   detailed route                     66 min, 15,209 s processor  60 min, 31,934 s processor
   final report, GDS                  2 min                       3 min
   repair stage                       5 min                       5 min
   three timing views                 3 min                       4 min
   sign-off run (4 jobs)              about 25 min                about 25 min
   tile (8 threads), synthesis to global route 16 min, detailed route 19 min, final report 3 min
   ECO'd lane (7 threads), whole stage 63.5 min, of which detailed route 63.0 min

On the earlier machine the same routes took 50,000 s (lane) and 97,000 s
(stream) of processor time, with the same violation counts iteration by
iteration; that machine ran other work beside the builds (the tile trial,
CI), and its record of ``make signoff``'s length (about 8 hours for the
path through the stream, the tile and the tile's sign-off) does not hold
on this one.

From the second start at 14:59 the partitions were signed off by about
15:58, the tile was routed by 16:05 and the ECO'd lane by 16:29: on this
machine the whole of ``make signoff`` is of the order of four hours, which
a working session holds.

4 Results
=========

Verdicts of the second start (``build/signoff``, each recorded in the
clone's ``runs/signoff.csv``):

.. code-block:: text

   attn_lane     SIGNOFF PASS, 27 passed (lock not applicable, section 7)
                 setup +9.47 ps, hold +4.80 ps, 5,026.8 um2 of cells
   attn_stream   SIGNOFF FAIL, 26 passed, failed: electrical
                 fail slew/func/SS: 1 pins over; worst input1187/A 0.3208 ns (at most 0.32)
                 fail slew/shift/SS: the same pin
                 setup +18.57 ps, hold +3.83 ps, 6,342 um2 of cells
   attn_tile     not run: the repair stage stopped in flow/eco_ports.tcl
                 eco_ports: 1 routing violations left
                 (M2 metal spacing, u_lane3 and net2633 at (211.235, 148.608) um)
   attn_lane_eco not run in that start (make stops starting jobs after an error);
                 the ECO'd lane's stage ended with 0 routing violations, 318 cells added;
                 run afterwards by make signoff-run-attn_lane_eco in the same folder
                 (which ran the stage again, having no content key):
                 SIGNOFF PASS, 28 passed (lock not applicable), setup +12.0 ps,
                 hold +4.30 ps, 5,066.1 um2 of cells: the fifth pass's figures
   attn_tile_eco not run

The stream's repair log gave the same miss before sign-off (``eco: after
swaps, setup met ... 1 slow nets``): ``input1187`` is the input buffer of
``dr3_data[227]``, whose pin stands on the east edge at x = 183.4 um while
the placer drew the buffer at x = 88.6 um, so the port's driver takes the
whole 95 um wire. The stream is the first level built with the 60 ps clock
slew step since the third pass (75 ps); its placement differs from the one
signed off then. Of its 1,392 inputs whose one load is a buffer, 234 stand
more than 20 um from their pins, 129 more than 40 um and 77 more than 60 um
(query on the repaired database). The flow's stage for this case,
``flow/eco_ports.tcl``, is enabled at the tile only (``PORT_BUFFER_DISTANCE``
40 um); it is not enabled at the stream in this build.

A first fix was tried on the clone (not committed): the stage enabled at
the stream with ``PORT_BUFFER_DISTANCE`` 60 um and ``BUFx6f_ASAP7_75t_L``,
and the stage's key extended by the level's ``PORT_BUFFER`` settings. It
moved 77 buffers, ``input1187`` among them, into a column at x = 179 to
183 um beside the east-edge pins, and the route of their 154 nets did not
converge: 2,596 violations after iteration 0, then 788, then about 800 in
iterations 3 to 6 (2,886 / 839 / 795 / 795), over 80 minutes at 11
threads beside the ECO'd lane's stage. It was stopped. The buffers packed
at the pin edge draw the congestion; a next attempt places each moved
buffer where its wire would reach the limit, or buffers only the nets
whose slew is over, rather than all buffers past a distance.

At the tile the stage moved its four far scan-input buffers to their pins
as in the fifth pass, and the incremental route of their eight nets left
one M2 spacing violation against lane 3's pins, on which the stage stops by
design.

5 Trial of attempt A: the tile on derated views
===============================================

The tile's layout in the fifth pass was the fourth pass's, built on views
before their input checks were derated. Built again on the derated views
(the fifth pass's), its base flow gave, from its final report on extracted
parasitics, before the repair stage:

.. code-block:: text

                                          trial (derated views)   fourth pass (nominal views)
   hold buffers, tree stage               32 + 547 (two passes)   2,293
   hold buffers, global route             123                     132
   global route overflow                  0                       0
   detailed route                         15,077 / 2,140 / 1,572 / 126 after iterations 0 to 3,
                                          0 after 15; 59 min at 4 threads
   worst setup, slow (flow's report)      -10.08 ps, res_ready to res_data[104]_reg
                                                                  -12.57 ps
   worst hold, fast (flow's report)       -1.73 ps, u_result.g_entry[19].entry_data[14]_reg
                                          to u_result.read_select[0]_reg
                                                                  -4.23 ps
   design area                            72,574 um2, 76 %

The trial's tile was neither repaired nor signed off; attempt B builds the
tile on its own partitions' derated views.

6 Release bars
==============

On the fifth pass's build, ``signoff run signoff/attn_lane.toml --release``
(own output folder, 2 jobs) gave SIGNOFF PASS with 29 checks, the same as
without ``--release``: no configuration lists a fault for the release
alone, and nothing is pending.

No ``--release`` run was made on this build.

7 What was not checked
======================

- The sign-off runs of attempt B ran in a clone outside the project's
  working tree, where the locked limits' reference copy is absent, so each
  run reports its ``lock`` check as not applicable; the clone's
  ``signoff/`` files are those of the commit, identical to the lock (CI's
  ``lock`` step compares them in the working tree).
- The tile and the ECO'd tile were not judged on this build, and the own checks (flat timing, scan flush, four-state
  check, targets) were not run on it.
- ``eco-lane`` has no content key: a second ``make`` runs the 63-minute
  stage again even when its inputs are unchanged.
- Attempt A's logs were lost with its machine; its figures in section 2
  are those read while it ran.
