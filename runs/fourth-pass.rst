.. =====================================================================
.. fourth-pass.rst
.. Run record, the lane rebuilt with its grid and clock fixes, and the
.. tile rebuilt on it
.. =====================================================================

################################
fourth-pass
################################

1 Run
=====

The third pass (record ``third-pass``) left the lane 0.01 points over its IR
limit and 0.35 ps over its clock slew limit. This pass rebuilt the lane with
the two fixes that the third pass's diagnosis gave (section 4 there), and the
tile and the ECO'd levels on it, in the working build:

- the lane from its floorplan at ``92043a3`` (M6 rail pair of ``90d74fb``,
  clock slew step bound 60 ps of ``d73870c``): floorplan to tree at
  3 threads, global route onward at 12 threads (``make NUM_CORES_lane=12
  abstract-lane``), with the machine's other cores on the tile and a trial;
- the stream of the third pass, copied with its sign-off run (SIGNOFF PASS,
  recorded), since no stream input changed but the clock slew step, whose
  bound the stream's tree met at 65.3 ps against 75 and whose 60 ps bound
  it was not built with;
- the tile from synthesis on the lane's final views and GDS and the
  stream's, at 8 threads (section 3);
- the ECO'd lane by ``make eco-lane`` on this lane's final database, at
  6 threads (section 4).

This is no clean ``make signoff``: the levels were started by hand in its
order, and the lane ran at 12 threads instead of the Makefile's 5.

2 Lane
======

.. code-block:: text

   pdn_post: 1 V4 array kinds, 560 arrays given M4 pads of an odd multiple of the minimum
   cts: mean register latency 364.1 ps
   cts: 6 root delay buffers, mean register latency 469.9 ps for a target of 455 ps
   cts: clock slew round 0, worst 121.7 ps at the slow corner, 5 nets over 60 ps, 1 drivers cloned, 4 resized
   cts: clock slew round 1, worst 66.4 ps at the slow corner, 4 nets over 60 ps, 0 drivers cloned, 4 resized
   cts: clock slew round 2, worst 54.9 ps at the slow corner, 0 nets over 60 ps, 0 drivers cloned, 0 resized
   global route: total overflow 0
   detailed route: 11,355 / 1,611 / 1,224 / 48 violations after iterations 0 to 3, 0 after 8,
                   1 h 35 min at 12 threads (8.5 cores' worth on a shared machine)
   repair: worst slack max -22.6 -> +20.7 ps, min -20.3 ps (flow constraints, whose
           scan inputs carry 15 ps more hold than sign-off's), 1 L swap and 1 R swap

The first sign-off run failed only on the pending rows of the two misses
that this build removed:

.. code-block:: text

   FAIL  ir      fail pending/*: nothing fails under the pending row attn_lane:ir: remove the row
   FAIL  clocks  fail pending/*: nothing fails under the pending row attn_lane:clocks: remove the row

Static IR drop is now 0.34 % on VDD and 0.38 % on VSS (2.38 and 2.69 mV,
against 0.51 % on VSS in the third pass). The rows were taken out, that run
was stopped, and the lane was judged again.

.. table:: Lane, third pass against fourth pass

   ================  ===================  ===================
   Figure            third pass           fourth pass
   ================  ===================  ===================
   IR drop, VDD      0.45 %               0.34 %
   IR drop, VSS      0.51 % (fail)        0.38 %
   Clock slew, TT    60.35 ps (fail)      within 60 ps
   ================  ===================  ===================

3 Tile
======

A first build of the tile started while the lane routed, on the lane's
floorplan LEF of this pass and the third pass's routed timing views of
lane and stream. It reached detailed route (tree mean register latency
695.4 ps, global route overflow 0, 0 violations after 38 min at 8 threads,
niced), but was not used: the lane's final views differ from those it was
built on, so the flow rebuilt the tile from synthesis once they were
written. The final lane's clock tree paths are 19 ps longer at both corners
(``min_clock_tree_path`` 326.2 against 307.5 ps at the slow corner, 194.0
against 175.5 ps at the fast), and its LEF's obstruction starts at
y = 0.211 um instead of 0.247 um.

On the final views the tree stage ended with hold open:

.. code-block:: text

   cts: mean register latency 722.6 ps
   cts: clock slew round 2, worst 35.4 ps at the slow corner, 0 nets over 60 ps
   repair_timing (tree): 1,523 hold endpoints, worst -120.1 ps, TNS -32,866 ps
                         -> -59.3 ps, TNS -14,989 ps, RSZ-0064 (worst kv_data_q[58]_reg/D for 1,300 iterations)
   repair_timing (global route): -54.6 ps -> -31.0 ps after 700 buffers, then 14 buffers in 23 minutes

The kv input registers' hold is the port budget's: the budgets refer to the
register clocked nearest the mean arrival, here
``u_result.g_entry[7].entry_data[45]_reg`` at 398.9 ps at the fast corner,
while the tree clocks ``kv_data_q[58]_reg`` at 455.0 ps, behind 21 root
delay buffers. With the flow's 25 ps of extra hold on the tile's inputs,
each kv bit needs about 70 ps of hold delay, and the tree stage's single
repair left 683 endpoints. Global route's repair, which reroutes after
every buffer (FastRoute's maze router, seen in a stack trace), had slowed to
about one buffer a minute and was stopped.

A second ``repair_timing -hold`` on the tree's database, in a session of its
own, met every endpoint:

.. code-block:: text

   probe: before        worst slack min -59.0
   683 endpoints; final +9.7 ps, TNS 0; 856 cells added, about 4 minutes

The tile's tree stage now repairs hold a second time
(``CTS_HOLD_SECOND_PASS``, tile only, ``91689bb``), and the tile was built
again from its tree at 8 threads:

.. code-block:: text

   cts: mean register latency 722.6 ps
   repair_timing (tree, second pass): 683 endpoints, final +10.0 ps, 2,293 hold buffers
   repair_timing (global route): 132 hold buffers, final +10.0 ps
   global route: total overflow 0
   detailed route: 14,235 / 2,095 / 1,487 / 55 violations after iterations 0 to 3, 0 after 7, 32 min
   repair: worst slack max -10.6 -> +1.7 ps, min -2.4 -> +4.7 ps (flow constraints),
           53 L and 46 R swaps; 46 nets left over the stage's 288 ps slew bound (10 % inside
           the 320 ps limit), which need new cells

``tile-fourth.png`` is drawn from this tile's final database. Its sign-off
run (started 22:33, 11 jobs, 62 min) fails on slack alone:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.002552 ns (at least 0), res_ready to res_data[22]_reg/D;
                 3 of 13161 endpoints miss, by 0.00587 ns in all
   PASS  drc     3 of 3 items passed (the deck ran on 198 of the die's 986 windows)
   PASS  lvs, levels, ir, clocks, electrical, routing, mutants, bench, equiv among 28
   SIGNOFF FAIL attn_tile (not signed off): 28 passed; failed: slack

Hold is +4.7 ps, clock slew 33.8 ps at TT, port skew 40.9 ps, IR drop 2.42 %
on VDD and 1.54 % on VSS (2.76 % and 1.92 % with the lane's, within the
specification's 3 %). The levels check passes on the lane's and the
stream's verdicts. The path: ``res_ready`` arrives 450 ps after the register
at mean arrival (``u_result.g_entry[13].entry_data[21]_reg``, 789.9 ps at
the slow corner), and the tree clocks ``res_data[22]_reg`` at 693.8 ps, 96 ps
earlier; ``res_ready``'s repair buffers of 24 and 27 loads (``place2256``,
``place2253``, 168.7 ps together) and an ``AO21x1`` fill the rest of the
cycle. The repair stage can swap threshold voltages only; a resize or a
split of that fan-out on the routed database, or the res_data registers
clocked nearer the mean, is the next attempt (``signoff/pending``).

4 ECO'd lane
============

``make eco-lane`` on this pass's lane:

.. code-block:: text

   eco: 44 first-key loads and 4 gap sign loads change
   eco: 31 weight sum bits masked
   eco: 320 cells placed, 33958 locked
   eco: 468 nets with new pins routed globally
   detailed route (every signal net from its guides, 6 threads):
                   11,994 / 1,721 / 1,242 / 54 violations after iterations 0 to 3, 0 after 7,
                   2 h 25 min
   eco: 199 touched endpoints, worst setup -21.6 ps, worst hold 15.6 ps
   repair_timing: 1 instance resized, setup +3.9 ps (placement estimate);
                  hold -7.3 ps at ql_data_q[41]_reg/SI under the flow's 15 ps scan input margin

The worst touched path runs from the new ``chain_inside_reg`` (a
``DFFHQNx1``, 147.8 ps clock to output at the slow corner) through
``chain_inside_inv`` (110.6 ps), ``u_softmax.window_first_n_gate`` and two
repair buffers into the stage 12 logic, to
``u_softmax.weight_sum_12[24]_reg``: the mask's register and inverter drive
every masked bit, and the stage makes them a ``DFFHQNx1`` and an
``INVx2``. After its one resize the stage routes every signal net
again, which would have taken another 2 h 25 min for one cell; it was
stopped there, and the ECO'd lane was finished from its first routed
database (without that resize) by the target's remaining steps: final
report and GDS, ``make eco-touch-lane eco-views-lane``, then its sign-off.

.. code-block:: text

   added          320   chain_inside_inv, chain_inside_reg, load_slew5981, ...
   removed 0, resized 0, moved 0; limit 1018.9 (3 % of 33,962 frozen instances)
   PASS touched, pins (544 unchanged), pin_order, outline, sdc

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.02155 ns, chain_inside_reg/QN to u_softmax.weight_sum_12[24]_reg/D;
                 6 of 11823 endpoints miss, by 0.06646 ns in all
                 output_setup/func/SS: -0.000646 ns, ql_data_q[43]_reg/QN to scan_out[1]
   PASS  frozen, equiv, bench, drc, lvs, ir, clocks, electrical, routing, mutants among 28
   SIGNOFF FAIL attn_lane_eco (not signed off): 28 passed; failed: slack

Hold is +5.6 ps, 5,066.6 um2 of cells (frozen 5,026.8).

Two faults of the stage follow: the mask's register and inverter are too
small for their loads, and a repair round routes the whole
lane again for any change. The next attempt sizes the new register and
inverter (or duplicates the inverter per group of loads) before placement,
and reroutes only the nets that the repair changed.

A trial routed the ECO on the third pass's lane with the unchanged nets'
wires kept and only the 468 changed nets' wires removed, to see whether the
stage could route incrementally. Its iteration 0 ended with 2,385
violations in 57 min at 3 threads (the committed stage: 12,103 in 64 min),
and its iteration 1 stood at 1,556 violations at 60 % after 30 min (the
committed stage: 1,534 at its end, after 90 min). The router's first
iteration still visits the whole lane, so keeping the wires saved little
time; the trial was stopped before it converged, and the committed stage,
which routes every signal net again from its guides, was kept.

5 Own checks on this build
==========================

.. code-block:: text

   targets_lane    PASS   starting utilization 54.2 % (54 % +- 1.51 points)
   targets_stream  MISS   starting utilization 53.3 % (52 % +- 0.34 points), the locked outline's
   targets_tile    PASS   channels 8.64 um at most (0 to 12 um)
   scan_flush      PASS   12 chains flushed, 35,790 scan flops
   xcheck          PASS   no unknown control output in 1,447 cycles after reset
   flat_timing     FAIL   func SS setup -15.2 ps on 6 endpoints; func FF hold +4.7 ps;
                          shift SS setup +5,434.8 ps; shift FF hold +4.7 ps

Flat timing (``scripts/flat_timing.sh``, both netlists and all parasitics of
the sign-off runs) refers the ports to the top's own registers, as the
tile's sign-off does: 742.1 ps at the slow corner, 75.4 ps after the mean of
every register. Its misses are ``scan_in[3]``, ``scan_in[7]`` and
``scan_in[1]`` to the first scan flop of lanes 1, 3 and 0
(``u_query.active_words[359]_reg``; -15.2, -0.7, -0.5 ps), paths that the
tile's sign-off times against the lanes' timing views, and the three ``res_ready``
paths of the tile's own sign-off. The second pass's miss at ``scan_out[0]``
is gone. Hold meets at every input and boundary.

``scripts/clock_report.sh`` on the same runs (``runs/clock-report.txt``)
gives the tree at the slow corner: mean arrival 445.3 ps at the lane's
registers alone and 422.0 ps at the stream's; in the flat tile 582.8 to
604.1 ps at the lanes' registers, 637.9 ps at the stream's and 693.4 ps at
the top's (651.9 to 720.1 ps), so that the top's registers stand about 90 ps
after the lanes' and 55 ps after the stream's.

6 Unchecked
===========

The ECO'd tile (``make eco-tile`` and its sign-off), ``make handoff`` for
the stream and the ECO'd levels (``make handoff-attn_lane`` and
``make handoff-attn_tile`` wrote 12 and 10 files with their manifests;
the stream's views were made in the third pass's build folder, and the
hand-off's own check refuses them until ``make abstract-stream`` writes them
again here), and flat timing of the ECO'd levels were not run on this
build. The stream was not rebuilt with the 60 ps clock slew bound. No clean ``make signoff`` was run, and ``signoff run
--release`` was not run at any configuration.
