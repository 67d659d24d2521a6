.. =====================================================================
.. fifth-pass.rst
.. Run record, derated partition views, the tile's repair stage with
.. SLVT swaps and moved input buffers, and the ECO'd lane rebuilt
.. =====================================================================

################################
fifth-pass
################################

1 Run
=====

The fourth pass (record ``fourth-pass``) left three misses: the tile's
setup on three ``res_ready`` paths (-2.6 ps), the ECO'd lane's setup at the
window mask (-21.6 ps), and flat timing's setup on ``scan_in`` into the
lanes (-15.2 ps). This pass read each path, found a cause for each, and
rebuilt only the stages that the fixes change, in the working build:

- the partitions' timing views, written again from the final lane of the
  fourth pass and the final stream of the third, with the derated input
  checks of ``5fe02af`` (section 2): ``make abstract-lane``, and the
  stream's three corners by the same ORFS step;
- the tile's repair stage (``make repair-tile``, 4 threads) on the fourth
  pass's routed tile, with the SLVT swaps and the input buffer moves of
  ``da64ca2`` (section 3), and its sign-off run at 5 jobs;
- the ECO'd lane (``make eco-lane`` at 12 threads) with the stage of
  ``999bad3`` (section 4), and its sign-off;
- the ECO'd tile (``make eco-tile``) on those, and its sign-off;
- the own checks on that build.

This is no clean ``make signoff``: the stages were started by hand in its
order, and no level was rebuilt from synthesis.

2 Partition views
=================

Flat timing's worst path at the fourth pass, ``scan_in[3]`` into lane 1's
``u_query.active_words[359]_reg/SI``, missed setup by 15.2 ps; the tile's
sign-off read +13.7 ps on the same input through the lane's view. The
lane's own paths behind ``scan_in[1]`` were timed alone at the slow corner
from an input delay of 0 at the port:

.. code-block:: text

   rise data to SI 146.8 ps, setup 20.6 ps, capture clock 402.6 ps:  check -235.2 ps
   the same without the constraints' derates (0.95 early, 1.05 late):   check -263.4 ps
   hold: capture clock 463.7 ps, data 129.0 ps, hold -4.1 ps:          check +330.6 ps
   the same without the derates:                                      check +301.7 ps
   slow view written by write_timing_model:   setup -263.41 ps, hold +301.70 ps

``write_timing_model`` writes nominal delays. The top derates a view's delay
arcs itself (clock to output), but not its setup and hold checks, so every
partition input was read about 5 % of its inner paths too well, 28 to 29 ps
here, on setup and on hold alike. ``flow/view_checks.tcl`` now raises each
input's check by the difference between the input's worst slack without
and with the derates, both from an input delay of 0 at the port:

.. code-block:: text

   lane, slow:     900 checks raised, at most 68.0 ps (setup) and 37.7 ps (hold)
   lane, fast:     900 checks raised, at most 37.4 ps and 20.7 ps
   lane, typical:  900 checks raised, at most 47.4 ps and 26.8 ps
   stream, slow:   5,568 checks raised, at most 80.6 ps and 33.9 ps
   stream, fast:   5,568 checks raised, at most 45.4 ps and 19.3 ps
   stream, typical: 5,568 checks raised, at most 57.3 ps and 24.1 ps
   scan_in[1], slow: setup -263.41 -> -235.23 ps, hold +301.70 -> +330.57 ps

The slacks are read from the timer's pin slacks; a path search for each
input and edge gave the same checks to 0.0001 ps and took 26 minutes a
corner on the stream (``d27247d``). The tile's hand-off views get the same
treatment (``b287f4d``).

A check in these views is a scalar, written for an ideal edge at the
partition's pin: the view cannot tell how a slow input transition delays
the partition's first cell. Section 6 shows the 20 ps that this leaves
between the tile's sign-off and flat timing.

3 Tile
======

On the derated views the tile's worst setup path moved from ``res_ready``
to the scan inputs of lane 1, as flat timing had found. The repair stage's
log on the fourth pass's routed tile:

.. code-block:: text

   worst slack max -23.6, min -2.4          (sign-off parasitics, derated views)
   repair_timing: 25 instances resized, 25 VT -> -10.3 ps at u_lane1/scan_in[1]
   eco: 53 drivers of slow nets swapped to L
   eco: setup round 0, 22 drivers swapped to SL   -> +4.7 ps
   eco: hold round 0, 46 paths slowed by an R cell -> hold +4.7 ps
   eco: 133 swaps made, every routed net keeps its wires
   eco_ports: scan_in[2], input218 (BUFx2_ASAP7_75t_L) 138.7 um from its pin, to the pin as BUFx6f_ASAP7_75t_L
   eco_ports: scan_in[3], input219 (BUFx2_ASAP7_75t_L) 139.1 um from its pin
   eco_ports: scan_in[6], input222 (BUFx2_ASAP7_75t_R) 42.7 um from its pin
   eco_ports: scan_in[7], input223 (BUFx2_ASAP7_75t_R) 42.5 um from its pin
   detailed route, 8 nets without wires, every other wire kept:
                   110 / 9 / 2 / 0 violations after iterations 0 to 3, 13 min at 4 threads
   final report (flow constraints and extraction): worst slack max +23.1 ps, tns 0

The resizer would not offer SLVT cells: the tile's database was built with
LVT and RVT only, and reading it marked the SLVT Liberty cells dont-use
(ORD-2056), which neither reading their LEF afterwards nor
``unset_dont_use`` undid for the resizer. ``eco.tcl`` therefore swaps, round by round, every driver of a
path short of the stage's 15 ps margin to its SLVT twin where the hold
paths through it keep 15 ps. Without a timing report between its rounds
the stage's final report read -1,401 ps on the same swaps, and +4.7 ps
with one; each round now reports. The detailed placer fills a gap beside
an SLVT cell only with SLVT fill (DPL-0050), so the stage fills with every
flavour.

``scan_in[3]`` had reached its input buffer, placed beside lane 1, after
114.5 ps with a 228 ps slew, driven over 139 um by the port's BUFx2.
``flow/eco_ports.tcl`` moves each input buffer that stands more than 40 um
from its pin to the pin, as a BUFx6f, with every other cell locked, and
routes only its two nets. Two of the 22 SLVT swaps were on
``input218`` and ``input219``, which the move then made LVT BUFx6f cells,
so 20 SLVT cells stand at the top (0.1 % of its own cells). IR drop is
2.42 % on VDD, clock slew 33.8 ps at TT and port skew 40.9 ps, as in the
fourth pass.

Sign-off, 5 jobs, 1 h 56 min (most of it in the deck, beside the ECO'd
lane's route at 12 threads), recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack   30 of 30 items: setup +21.1 ps (func, SS), hold +4.7 ps (func, FF)
   PASS  drc     3 of 3 items (the deck ran on 198 of the die's 986 windows), 6,922 s
   PASS  lvs, levels, ir, clocks, electrical, routing, mutants, bench, equiv among 29
   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Tile, fourth pass against fifth pass (sign-off, slow corner for setup, fast for hold)

   =====================  ===========================  ===========================
   Figure                 fourth pass                  fifth pass
   =====================  ===========================  ===========================
   partition views        nominal checks               derated checks
   setup                  -2.6 ps (res_ready)          +21.1 ps
   hold                   +4.7 ps                      +4.7 ps
   SLVT cells at the top  0                            20
   verdict                SIGNOFF FAIL (slack)         **SIGNOFF PASS**
   =====================  ===========================  ===========================

4 ECO'd lane
============

The fourth pass's worst touched path ran from ``chain_inside_reg`` (a
DFFHQNx1 with 16 loads, 147.8 ps to a 230 ps slew at the slow corner)
through ``chain_inside_inv`` (110.6 ps) and the first-key gate, an OAI21,
into the stage 12 cone. The stage now makes the flag a DFFHQNx3 and forms
the first-key gate as an AO21 on the flag's own output:
not((first or not started) and inside) equals (not first and started) or
not inside, so no inverter stands in front of the cone. A new load no
longer joins a net that drives an output port or its buffer: the window's
bit 11 is held in ``ql_data_q[43]_reg``, the last flop of scan chain 1,
whose QN drives ``scan_out[1]``'s buffer, and its two new loads had cost
that port 0.6 ps.

.. code-block:: text

   eco: 44 first-key loads and 4 gap sign loads change
   eco: 31 weight sum bits masked
   eco: 318 cells placed, 33958 locked
   eco: 465 nets with new pins routed globally
   detailed route (every signal net from its guides, 12 threads):
                   12,093 / 1,844 / 1,345 violations after iterations 0 to 2, 0 after 7, 97.8 min
   eco: 199 touched endpoints, worst setup 106.7 ps, worst hold 18.7 ps
   touch count: 318 added, 0 removed, resized or moved; limit 1018.9; pins, pin order, outline, SDC unchanged

The first start of this run was stopped 64 minutes in, in its second
routing iteration, and the stage was run again from the frozen lane.

Sign-off, 4 jobs, 27 min, recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack    36 of 36 items: setup +12.0 ps (func, SS), hold +4.3 ps (func, FF)
   PASS  frozen   7 of 7 items (clock_tree: frozen.except allows 37 changes)
   PASS  equiv    6 of 6 items, against the synthesis of the patched RTL (scan_en = 0)
   PASS  drc      3 of 3 items (the deck ran on 36 of the die's 112 windows)
   PASS  bench, lvs, ir (0.38 %), clocks (53.7 ps at TT, port skew 37.6 ps) among 29
   SIGNOFF PASS attn_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table:: ECO'd lane, fourth pass against fifth pass (sign-off)

   ======================  ==========================  ==========================
   Figure                  fourth pass                 fifth pass
   ======================  ==========================  ==========================
   window flag register    DFFHQNx1, then INVx2        DFFHQNx3, AO21 on its QN
   instances touched       320                         318
   setup                   -21.6 ps (6 endpoints)      +12.0 ps
   scan_out[1] output      -0.6 ps                     met
   hold                    +5.6 ps                     +4.3 ps
   placed cells            34,278                      34,276
   verdict                 SIGNOFF FAIL (slack)        **SIGNOFF PASS**
   ======================  ==========================  ==========================

5 ECO'd tile
============

``make eco-tile`` copies the repaired tile's final database and merges its
DEF with the ECO'd lane's GDS and the stream's. Its first sign-off run
passed slack (setup +21.1 ps, hold +4.7 ps), frozen (25 items: the top
untouched), equivalence, bench, IR and clocks, and failed LVS:

.. code-block:: text

   FAIL  lvs   1 of 3 items passed
               fail gds/cells: 23832 cells differ between the GDS and the database:
               FILLER_297_3876 (DECAPx6_ASAP7_75t_R) is not at its place in the GDS, ...

The target set ``ADDITIONAL_LEFS`` on make's command line to the ECO'd
lane's and the stream's LEFs, which overrode the RVT and SLVT cell LEFs
that the platform appends to that variable; the merge's layer map then
listed the LVT cells alone, and KLayout placed the other flavours' cells
without their outlines. The fourth pass's ECO'd tile had the same fault
and was never judged. The tile's settings now take the lane's views from
``TILE_LANE_VIEWS_DIR`` (``bfbc697``), the merge's map lists the L, R and
SL LEFs and the ECO'd lane's, and the run was stopped and started again
at 12 jobs (65 min of it in the deck), recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack    30 of 30 items: setup +21.1 ps (func, SS), hold +4.7 ps (func, FF)
   PASS  frozen   25 of 25 items (the top untouched)
   PASS  lvs      7 of 7 items
   PASS  drc      3 of 3 items (the deck ran on 198 of the die's 986 windows), 3,887 s
   PASS  levels   2 of 2 items, on the ECO'd lane's and the stream's verdicts
   SIGNOFF PASS attn_tile_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The hand-off's ECO'd tile GDS was merged again after the fix
(``make handoff-attn_tile_eco``).

6 Flat timing
=============

``scripts/flat_timing.sh`` on the fifth-pass tile, the fourth-pass lane and
the third-pass stream, with extracted parasitics of each:

.. code-block:: text

   func   SS     setup           0.5          0  PASS
   func   FF     hold            4.7          0  PASS
   shift  SS     setup        5450.5          0  PASS
   shift  FF     hold            4.7          0  PASS
   boundaries, func SS: inputs->top 20.9, top->lane 0.5, lane->top 115.7, top->stream 128.2,
                        stream->top 212.5, stream->lane 106.5, lane->stream 213.6 ps
   FLAT TIMING PASS

The worst path is now ``scan_in[1]`` into lane 0's first scan flop: its
input buffer (``input217``, a BUFx3 at the pin, 3.5 ps from it) drives
32 fF of wire to the lane's pin, which it reaches with a 144 ps slew, and
the output of the lane's first hold buffer comes 129.8 ps after the top's
buffer, the wire included, where the lane alone gives that buffer 24 to
31 ps. The tile's sign-off reads that input 20 ps better than
flat timing because the view's check is written for an ideal edge at the
pin (section 2). That input has 0.5 ps; the tile's repair stage sized and
moved only the buffers more than 40 um from their pins.

The same script on the ECO'd tile (its sign-off run's netlist and
parasitics), the ECO'd lane and the stream:

.. code-block:: text

   func   SS     setup           5.0          0  PASS
   func   FF     hold            4.7          0  PASS
   shift  SS     setup        5455.0          0  PASS
   shift  FF     hold            4.7          0  PASS
   boundaries, func SS: top->lane 5.0, lane->top 115.7, stream->lane 106.7, lane->stream 210.7 ps
   FLAT TIMING PASS

7 What was not checked
======================

- No clean ``make signoff``: the stages ran by hand in its order, and the
  tile's base (synthesis to detailed route) is the fourth pass's, built on
  the views with nominal checks; the clean run would build it on the
  derated ones.
- The stream was not rebuilt; its views only were written again.
- The derated checks do not model an input's transition (section 6).
