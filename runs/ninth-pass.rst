.. =====================================================================
.. ninth-pass.rst
.. Run record, fourth make signoff from an empty build folder
.. =====================================================================

################################
ninth-pass
################################

1 Change and its trial
======================

The one miss of the eighth pass's own checks: flat timing of the frozen
tile, setup -2.2 ps at SS on ``scan_in[3]`` into
``u_lane1/u_query.active_words[359]_reg/SI``. The tile's sign-off timed the
same path at +42.0 ps. Read on the eighth pass's database with sign-off's
parasitics and constraints (``report_checks -from scan_in[3]`` in
OpenROAD):

::

                                     tile sign-off (lane view)   flat run
   input219/Y (BUFx2, R)             1302.0 ps, 175.2 ps slew    1304.2 ps, 175.2 ps slew
   lane 1 scan_in[1] pin             1329.1 ps, 188.7 ps slew    (same wire)
   required at the pin               1371.1 ps                   1326.8 ps (1522.1 at the SI
                                                                 pin less 195.3 ps inside)
   slack                             +42.0 ps                    -2.2 ps

Cause: a partition's timing view (``flow/abstract.tcl``,
``flow/view_checks.tcl``) checks each input with one scalar setup and hold
value, written with the input driven straight at its pin, since the
partition's driving cell is left out of the view's constraints. The slew
that the top's wire gives the pin is therefore not in the view's check:
inside the lane, the first hold buffer took 98.9 ps with 188.7 ps at its
input, about 30 ps with the partition's own driving cell. The four worst
flat setup paths of the eighth pass were all scan inputs into lanes
(-2.2, +11.5, +22.1 and +33.4 ps).

Fix (``f75b552``): after global placement, each partition pin that an
input port drives through buffers, the last of them more than 40 um away,
gets a buffer of its own just outside the partition's edge at the pin, of
the cell that the partitions' constraints name as the inputs' driver
(BUFx2, R flavour; ``PORT_BUFFER_FEED`` and ``PORT_BUFFER_FEED_CELL`` in
the tile's configuration, ``buffer_partition_feeds`` in
``flow/global_place_post.tcl``). The top's timing then takes the long wire
before that buffer, with the library's own cells, and the pin gets the
edge that the view was written for. A first form that only gave the input
buffer a BUFx6f still left 137 to 140 ps at lane 1's pins and 320 ps at
lane 0's on placement parasitics, and missed lane 0's ``scan_in[1]``,
where timing-driven global placement had already put a buffer of its own
after the port's.

Trial on the eighth pass's partition views (tile from its floorplan
through placement, tree and global route; 8 threads to placement, 4 after;
OpenROAD's estimates, not sign-off):

::

   slow corner, placement parasitics       eighth pass         trial
   pins given a buffer                     -                   8 (farthest 210.0 um)
   slew at lane scan pins (3_place)        101 to 337 ps       18 to 26 ps
   slew at the stream's scan pins          28, 36 ps           28, 37 ps (not touched)

   after the tree and global route (5_1_grt.odb)
   scan_in[0] -> lane 0: pin slew, slack   278.7 ps, +39.1 ps  9.9 ps, +25.9 ps
   scan_in[1] -> lane 0                    297.9 ps, +26.6 ps  89.0 ps, +23.3 ps
   scan_in[3] -> lane 1                    239.6 ps, +31.1 ps  15.3 ps, +25.7 ps
   global route overflow                   0                   0
   setup after global route's repair       +20.7 ps            +3.7 ps (u_lane0/scan_in[0];
                                                               2 endpoints inside the 20 ps margin)
   hold after global route's repair        +10.0 ps            +10.0 ps

The tile's own view of these inputs is now worse by 3 to 13 ps, as
expected: what the lanes' views did not count is now counted at the top.
The tree's repair removed the buffer at lane 0's ``scan_in[1]`` while it
worked on setup and put a wire buffer on the net instead (89 ps at the
pin, against 298). The trial was not routed; the clean build of section 2
was started from ``f75b552`` at 06:43.

2 Clean build
=============

``make signoff`` from a clone of commit ``f75b552`` into an empty build
folder, started at 06:43 on the present machine (15 cores) and left to
end as started; it ended at 10:50 (this record first gave 11:50 by
mistake; the build folder's last files are of 10:50). The lane's global
route database is bit for bit the eighth pass's; both partitions' detailed routes took the
eighth pass's iterations. The tile gave 8 pins a buffer at placement,
global route 0 overflow (setup +3.7 ps after its repair, as in the
trial), detailed route 0 violations.

Verdicts (``runs/signoff.csv`` from these runs; ``runs/signoff-summary.txt``
written by ``scripts/signoff_summary.py`` from them):

::

   configuration    verdict                          setup / hold      notes
   attn_lane        SIGNOFF PASS, 28 checks          +9.47 / +4.80 ps
   attn_stream      SIGNOFF PASS, 28 checks          +16.5 / +5.58 ps
   attn_lane_eco    SIGNOFF PASS, 29 checks          +12.0 / +4.30 ps
   attn_tile        SIGNOFF FAIL, 28 passed          +22.8 / +4.70 ps  clocks: port skew
   attn_tile_eco    SIGNOFF FAIL, 29 passed          +21.0 / +4.70 ps  clocks: port skew (the same top)

Sign-off's line for both tiles:

::

   fail port_skew/func/SS/clk: 0.057812 ns (at most 0.05), u_result.out_status_reg/CLK
        at 0.7659, mean 0.7081; 3 of 546 port registers over

Own checks on this build: xcheck PASS, scan_flush PASS, targets lane and
tile pass, targets_stream MISS (starting utilization 53.3 % against 52 %,
the locked outline; a listed miss), flat_timing PASS (func SS setup
+4.9 ps on ``scan_in[1]`` into lane 0, FF hold +1.8 ps; was -2.2 ps on
the eighth pass), flat_timing_eco PASS (+8.8 / +1.8 ps), clock_report
complete.

``signoff run --release`` (own ``--out`` folders, not recorded) on this
build: ``attn_lane`` SIGNOFF PASS, 29 passed; ``attn_stream`` SIGNOFF
PASS, 29 passed. Not run at the ECO'd lane or the tiles.

The port skew miss. The late registers (``u_result.out_status_reg``,
``u_response_queue.entry*``, ``u_status.drop_reg``, ``pages_dropped*``)
hang below ``clkbuf_2_0_0_clk_regs`` (BUFx8, 35 fF, 64.7 ps of slew at
SS) and ``clkbuf_4_3_0_clk_regs`` (BUFx8, 10 leaves over 31.9 fF), whose
leaves then take 75.8 ps. The eighth pass had passed this check by
0.7 ps (``res_data[46]_reg``, 49.3 ps).

Fix (``260583d``, not yet in a clean build): the repair stage clocks
earlier each port register more than ``ECO_PORT_SKEW_BOUND`` (tile 40 ps)
after the port registers' mean, by swapping to SL the lowest buffer or
inverter on its clock path that is of a slower flavour and whose port
registers are all later than the mean; footprints and wires stay. The
port registers are those that the inputs (scan_en aside, which sign-off
holds low in the func mode) reach and those that reach the outputs: 546,
sign-off's count. Trial on a copy of this build's routed tile, the
repair stage's own timing on sign-off's slow parasitics:

::

   round    worst from the mean    over 40 ps    clock buffers swapped to SL
   0        63.8 ps                4             4
   1        52.9 ps                4             2
   2        41.5 ps                1             1
   3        32.1 ps                0             0

then setup met (4 drivers to SL) and hold met (42 paths slowed), as on
this build. The trial's database was not judged by sign-off: its GDS
step stopped on the partition GDS path of the project folder, and the
time ran out.

3 What was not checked
======================

- Sign-off of the tile with the port skew swaps (section 2); the next
  clean build carries them.
- ``signoff run --release`` at the ECO'd lane and the tiles; release 1.0
  and the tag are not made.
- The trial figures of section 1 and the port skew trial come from
  OpenROAD's estimates and the repair stage's own timing, not sign-off's.
- The tree's repair removed the added buffer at lane 0's ``scan_in[1]``;
  that input is the flat run's worst path (+4.9 ps).
