.. =====================================================================
.. floorplan.rst
.. Floorplan, power grid and clocking plan of the tile
.. =====================================================================

##########################################
Mtwara-ATTN floorplan and clocking plan
##########################################

1 Design
========

The tile is an L-shaped hard macro. The tile router takes the northeast
corner of the bounding box, and every tile pin sits on the two edges of that
notch. The stream partition spans the upper arm of the L, with its eight page
buffer macros along the north edge. Lanes 0 to 2 stand under it across one
channel, and lane 3 stands under the top region, which lies below the
north-facing notch edge and holds the top's own logic. A channel along the
stream's east edge holds the ``kv_`` port registers next to the east-facing
notch edge.

.. code-block:: text

   y=330.48 +----------------------------+---+ . . . . . . . . . . . .
            | stream partition           |kv |          notch
            | 8 page buffer macros along |   |        (router)
            | the north edge             |   |
   y=198.72 |                            |   +---------------------+
            |                            |      top region         |
   y=164.16 +----------------------------+                         |
            +-------+ +-------+ +-----------+ +-------+            |
            |lane 0 | |lane 1 | |lane 2     | |lane 3 |            |
            |       | |       | |           | |       |            |
   y=0      +-------+-+-------+-+-----------+-+-------+------------+
            x=0               x=140.83   x=202.61   x=273.02  x=288.58

Every block is upright. The following table gives the outline and the origin
of each block in tile coordinates (um).

.. table:: Tile plan

   =============  ========  ========  =========  =========
   Block          x         y         Width      Height
   =============  ========  ========  =========  =========
   tile outline   0         0         288.576    330.48
   notch          192.240   198.72    96.336     131.76
   ``u_stream``   0         164.16    183.600    166.32
   ``u_lane0``    0         0         61.776     155.52
   ``u_lane1``    70.416    0         61.776     155.52
   ``u_lane2``    140.832   0         61.776     155.52
   ``u_lane3``    211.248   0         61.776     155.52
   =============  ========  ========  =========  =========

The sizes are set in one place for every level (``flow/plan.mk``), and the
hooks derive all positions, pin rows and strap positions from them.

2 Partition sizes
=================

2.1 Area
--------

Each partition is sized from its synthesis. The starting utilization of a
partition is its synthesized standard-cell area plus its macro area over its
core area (the outline less the inset of one row and four sites on every
side). The specification starts the lanes at 54 % and the stream at 52 %. The
following table gives the figures of the frozen netlists.

.. table:: Partition area at synthesis

   ===============  ===========  ===========  ===========  ==========
   Level            Cell area    Macro area   Core         Start
   ===============  ===========  ===========  ===========  ==========
   ``attn_lane``    4,219 um2    936 um2      9,507 um2    54.2 %
   ``attn_stream``  4,952 um2    11,236 um2   30,366 um2   53.3 %
   ===============  ===========  ===========  ===========  ==========

Each partition is sized by its height, on a grid of 8.64 um in a lane, which
keeps the stream's origin on the M4 and M6 tracks, and of 2.16 um in the
stream, which keeps its macro rows on the M4 tracks, while the pins hold the
width. One step changes the starting utilization by 3.0 points in a lane and
0.68 points in the stream, so the targets check accepts half of that around
the specification's start, 1.51 points in a lane and 0.34 points in the
stream. The stream's outline was sized before the last RTL changes and was
locked with the RTL at the freeze, so its start of 53.3 % misses 52 % by
1.3 points. A height of 170.64 um would meet it, against the locked outline.

Scan replacement adds 0.073 um2 to each flop (``SDFHx1`` against
``DFFHQNx1``), which is about 4 points in a lane and 2 points in the stream.
Port buffers and taps add about one point more. The floorplan check therefore
accepts a placed utilization from 2 points below to 10 points above the start.

2.2 Lane shape
--------------

A lane has 542 interface pins, all on its north edge, on every second M3
track (0.072 um). The row spans 39.0 um from 2 um inside the west corner. The
width of 61.776 um takes the row and leaves 45 um for the datapath between
the two macro stacks. The height of 155.52 um (18 x 8.64 um) gives the area
of section 2.1. The height is a multiple of 8.64 um so that, with one 8.64 um
channel, the stream's origin lies on the M4 and M6 tracks of the top.

2.3 Stream shape
----------------

Two conditions fix the stream. The slice, grant and drain pins of lane 2 must
lie under it, which needs a width of at least 2 x 70.416 + 41.0 = 181.8 um.
The east edge below the notch must carry lane 3's 465 pins, the 131 result
pins, 34 page control pins and 7 clock, reset and scan pins, 637 in all. With
M4 pins on every second track and M6 pins on every track that no supply strap
covers, an edge takes about 23 pins per um, so this segment needs 28 um, and
30 um are planned. The notch bottom lies at 60 % of the tile height, so

    0.6 x (164.16 + H) - 164.16 >= 30, that is H >= 159.5 um.

The area sets a larger height. A height of 166.32 um (a multiple of 2.16 um,
so that the north-flush macros keep their pins on M4 tracks) and a width of
183.6 um give 30,536 um2.

3 Outline and channels
======================

The tile width is the stream, the kv channel and the notch:
183.600 + 8.640 + 96.336 = 288.576 um, with the notch a third of it. The
height is a lane, a channel and the stream: 155.52 + 8.64 + 166.32 =
330.48 um. The notch takes 40 % of it, rounded to whole 2.16 um rows, which
is 131.76 um (39.9 %). Its bottom edge then lies 34.56 um above the stream's
bottom edge, which leaves the east-edge pins of section 2.3 their 30 um. The
outline covers 82,675 um2, of which the partitions take 68,966 um2 and the
top has 13,710 um2 for its own cells.

Every channel is 8.64 um wide, within the limit of 12 um, and has 7.6 um of
rows between the blocks' keep-outs for repeaters. It carries the ``ql_`` bus,
which is the only bus that runs along a channel: 70 wires against 180 M4 and
135 M6 tracks. The pins of the stream's south edge and of the lanes' north
edges face each other across the channel in the same order, each stream pin
within 0.22 um of its lane pin, so those buses cross it almost straight.

The top region is 96.3 um wide and 34.6 um high, with a column of 15.6 um
beside lane 3 below it. Lane 3's buses turn there from the stream's east
edge to the lane's north edge, and the result buffer, the command decoder and
the fetch sequencer sit between the ``nr_`` pins and the tile's ``res_``
pins.

4 Pins
======

Pins stand inside the outline on routing tracks, 0.2 um long. Inside a
partition, M3 and M4 carry no supply straps, so pins use M3 on north and
south edges and M4 on east edges. The stream's east edge below the notch also
uses M6 between the supply straps. The following table gives each row.

The rail along a lane's north edge and the stream's south edge is VSS, and it
meets every VSS strap on M5 through a via stack with pads on M3 and M4. An M3
pin on the track beside such a pad leaves its wire 15 nm from the pad, which
the detailed router could not repair in 26 passes (run ``lane-route``). M3
pins therefore keep 30 nm clear of each VSS strap's outline, in each
partition's own strap pattern. Lane pins and stream pins then differ by up to
0.22 um along the channel.

.. table:: Pin rows

   ==================  =====================  =======  ============  =====
   Level               Edge                   Layer    Pitch         Pins
   ==================  =====================  =======  ============  =====
   ``attn_lane``       north                  M3       0.072 um      542
   ``attn_stream``     south, above lane N    M3       0.072 um      3 x 465
   ``attn_stream``     east, below notch      M4, M6   0.096, 0.064  637
   ``attn_stream``     east, kv channel       M4       0.096 um      130
   ``attn_tile``       east-facing notch      M4       0.096 um      130
   ``attn_tile``       north-facing notch     M5       0.096 um      292
   ==================  =====================  =======  ============  =====

On the north-facing notch edge ``clk`` is nearest the inner corner, followed
by ``rst_n``, the scan ports and the command, fetch request and result links.
Each ``kv_`` pin of the tile faces its stream pin across the kv channel at
the same height. The north-facing pins keep clear of the M7 straps, under
which the edge rail's via stack has a pad on M5. The kv channel is held at
30 % density during global placement, so that the result buffer does not
spread into it from the inner notch corner.

5 Macros
========

Every macro stands flush with an edge of its partition, is only flipped, and
faces its pins, which are all on one side, away from that edge. In a lane the
four accumulator macros stand in two stacks of two, on the west edge
mirrored (``MY``) and on the east edge upright, at mid-height, with the
datapath between them. In the stream the eight page buffer macros stand
along the north edge in four facing pairs, the west macro of each pair
mirrored, with a 12 um pin channel between the two macros of a pair. Pairs
stand back to back.

Each macro input needs room for about five hold buffers at its pin. During
global placement a strip beside the pin edge is held at 50 % density, and
its width is

    5 x inputs x 0.0729 um2 / (pin edge length x 0.5),

which is 3.75 um for a ``fakeregfile_64x64`` (144 inputs, 28 um) and 1.21 um
for a ``fakeram_256x128`` (139 inputs, 84 um). The strips are removed once
the cells have spread, because legalization takes any blockage as hard, so
the space they leave is open to the repair buffers that follow. Macro rows
start on 2.16 um steps so that the M4 pins stay on track.

6 Power grid
============

The tile has one supply pair, VDD and VSS. The partitions' grids end on M6,
whose straps are their supply pins. The top meets them from M7 and carries
the M8 and M9 mesh under the bumps. The following table gives each layer,
with the offset from the core's corner to the centre of the first strap.

.. table:: Supply straps (each VDD and VSS pair)

   =======  ====================  =======  ========  =======  ===========
   Layer    Level                 Width    Spacing   Pitch    Offset
   =======  ====================  =======  ========  =======  ===========
   M1, M2   all                   0.018    rails     0.54     0
   M5       lane                  0.120    0.072     5.40     0.300
   M5       stream                0.120    0.072     5.40     2.460
   M5       lane, rail pair       0.120    0.072     5.40     3.000
   M5       stream, rail pair     0.120    0.072     5.40     5.160
   M5       over every macro      0.216    0.864     2.16     0.540
   M6       partitions            0.288    0.096     5.40     0.513
   M6       lane, rail pair       0.288    0.096     5.40     3.213
   M7       top                   0.544    0.544     5.40     1.000
   M8       top, two per net      2.000    3.000     10.0     2.0, 4.5
   M9       top, two per net      2.000    3.000     10.0     2.0, 4.5
   =======  ====================  =======  ========  =======  ===========

The M7 pitch of 5.4 um puts at least one strap pair into every 8.64 um
channel, so that the rails of the top's own rows meet M7 through via stacks
from M2. Each stack has one cut a level, because stacks as wide as the
straps block the M3 to M6 tracks under every strap at every rail, which the
top region's buses need. M7 is also the top's only signal layer over the
partitions, and the straps leave about 70 % of its tracks free. The cuts
between M6 and M7 are 0.078 um apart and those between M8 and M9 0.114 um, to
meet the via spacing rules.

6.1 Grid sizing
---------------

Each grid is sized from the current that its level draws at 0.7 V. A
register file takes 3 mW (4.3 mA) and a page buffer 5 mW (7.1 mA) through
their own area, the standard cells of a lane about 37 mW over its core. The
cut resistances are 17.2 ohm for V2 and V3, 11.8 ohm for V4 and V5 and 8.2
ohm for V6, and an 18 nm M2 rail has 46 ohm a micron.

Over the macros, the core's M5 straps of 0.12 um cross a register file once
or twice, and each meets M6 through a two-cut array (5.9 ohm). A register file
then drew 1.43 mA through one array, 8.4 mV of its 9.5 mV drop (run
``lane-final``). The macro grid puts one VDD and one VSS strap of 0.216 um
into every 2.16 um over each macro. A register file then meets M6 through
about 20 four-cut arrays a net (3 ohm, 0.2 mA each) and its M4 supply pins
reach a strap within 1.1 um. A page buffer meets M6 through about 120 arrays
a net.

A row meets M5 through a single stack from M2 (about 20 ohm), and along the
rail the drop grows with the square of the distance to the nearest stack. The
stream's core is 183.17 um wide, which is not a whole number of 5.4 um
pitches, and with the lane's offset its east row ends lay 4.6 um from a
strap. Its pattern is centred instead, so that no row end lies more than
2.4 um from a strap pair.

In the second pass the stream's worst points were clock buffers of 12
drives among the tree's delay buffers and leaves (0.61 % on VDD, 0.58 % on
VSS, run ``stream-closure``): a cluster of them shares the stack of its
nearest strap pair, and each cell lies up to 2.7 um of rail from it. A rail
pair of the same width half a pitch from each main pair gives every rail a
stack every 2.7 um, so that no cell lies more than 1.35 um from one and each
stack carries half the current. The grid rules allow M5 straps of 0.024,
0.120, 0.216 um and so on, so the rail pair takes the main pair's 0.120 um.
The pins on the partitions' north and south edges keep clear of the rail
pairs' ground stacks as of the main pairs'.

In the lane, the register files' current reaches M6 only where M6 straps
cross the macro grid's M5 straps. With one M6 pair in 5.4 um, each four-cut
array there carried up to 1.24 mA, about 3.6 mV, which was nearly the whole
0.51 % of the third pass (run ``third-pass``). The lane therefore takes a
rail pair of M6 straps half a pitch from each main pair as well, which
doubles those arrays (300 against 150 four-cut arrays at the floorplan). The
lane routes little on M6 (8 % of its capacity at global route). The stream,
whose east-edge pins use M6, keeps one pair.

The rules forbid an M4 shape whose vertical width is an even multiple of the
24 nm minimum (M4.W.3). The macros' M4 supply pins are 96 nm tall, and the
grid's generated V4 arrays fill the crossing of strap and pin, so their
pads came out 96 nm tall (3,552 markers in run ``tile-closure``). The
arrays take one row of cuts, and a step after the grid is built gives each
such array an M4 pad of 72 nm inside the pin.

At the top, the drop to the lanes ran mostly through M9 and M8, whose 1.6 um
straps carried up to 3.8 mA and 7 mA (0.25 ohm a micron). These layers carry
only supply, so each net takes two straps of 2 um (the widest the rules
allow) in every 10 um, 80 % of each layer against 32 %, with the first strap
of each net under the bumps as before.

The static drop limit is shared out as 0.5 % in each partition and 2.5 % at
the top, because the drops add. The bumps feed the top on a 50 um grid for
each rail, VDD and VSS offset by 25 um.

7 Clocking
==========

7.1 Trees
---------

The clock enters at ``clk`` at the inner notch corner. The top's tree runs to
the five partition clock pins and to the top's registers. Each partition
builds its own tree, with LVT buffers and clock wires estimated on M5 and
above. The tree builder puts every clock gate on a tree of its own, which it
balances against the ungated registers.

Every partition is brought to one insertion delay, so that the top can clock
all of them from one branch. The following table gives the mean register
latency at the slow corner after the tree. The stream's own tree set the
target, and each partition reaches it with root buffers
(``BUFx4_ASAP7_75t_L``) between its clock pin and its tree, added until the
mean lies within 5 ps of the target.

.. table:: Partition insertion delay, slow corner

   ===============  ==========  ============  ============
   Level            Own tree    Root buffers  Mean latency
   ===============  ==========  ============  ============
   target           none        none          455 ps
   ``attn_lane``    346 ps      6             454 ps
   ``attn_stream``  438 ps      3             456 ps
   ===============  ==========  ============  ============

The target is ``PLAN_INSERTION_DELAY`` in ``flow/plan.mk``. At the top the
tree builder reads each partition's latency from its timing view and starts
the partition's branch that much earlier, so that the top's registers are
clocked on a branch delayed by the partitions' insertion delay, and a top
register and a partition register see the same arrival.

7.2 SRAM clocks
---------------

An SRAM needs its inputs held 50 ps after its clock at every corner, and its
write data come from registers with no logic in between. The SRAM clock pins
are therefore taken off the net before the tree is built. Afterwards each
SRAM gets a ``BUFx4_ASAP7_75t_L`` beside its clock pin, fed from the nearest
ungated tree net that arrives 70 ps (fast corner) before the earliest
register that drives the SRAM. The early clock also gives the read data
more time. Nets behind a clock gate are never used, because the SRAM must
see every edge.

7.3 Scan order
--------------

The chains are stitched in placement order (section 9), which crosses from
one clock branch to another at almost every stage. A ``QN`` to ``SI`` hop has
only the clock to output delay against the skew between two branches, and
these hops were most of the hold repair. Once the tree exists each chain is
walked again with the same flops, one leaf net at a time, leaves in 10 um
vertical strips. The walk is closed into a loop and opened at the leaf
nearest the scan input, so that both ends of the chain lie next to the scan
pins.

7.4 Repair
----------

After the tree the constraints are read again, so that the port budgets
count from the mean clock arrival at the registers, and timing is repaired at
both corners with a hold margin of 10 ps. Section 11 gives the hold buffers
that each step left.

8 Timing budgets
================

8.1 Tile
--------

The tile's port budgets are the specification's (Mtwara-ATTN tile
interface, section 2): input 400 ps on ``kv_``, 450 ps on ``cmd_`` and every
other input, output 400 ps on ``req_`` and 500 ps on ``res_`` and every
other output, 4.0 ns on every port in the shift mode and a minimum delay of
0. Every port has a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.

8.2 Partitions
--------------

Every path across a partition boundary runs from a register on one side to a
register on the other and crosses one channel, or the top region for lane 3
and the ``ql_`` bus. The period is split into a share for each side and an
allowance for the wire between the pins:

    T = 450 ps (source side) + 100 ps (wire) + 450 ps (sink side).

The allowance covers the longest crossing between partitions, the 80 um of
lane 3's buses through the top region, which takes about 40 ps with one
repeater at the slow corner. A top register that drives a partition, as on
the ``ql_`` bus, owns both the source share and the wire, 550 ps for up to
250 um. Each partition port therefore has an external delay of
450 + 100 = 550 ps and keeps 450 ps less uncertainty for its own side. In
the shift mode the same split of 10.0 ns gives 5,050 ps. The minimum delay is
0, because every source is a register. The following table gives the budgets.

The scan ports are the exception. Each partition's ``scan_in`` and
``scan_out`` run straight to tile ports, whose own budgets (450 ps in, 500 ps
out) leave 520 ps and 470 ps for the partition and up to 200 um of wire
across the top. These ports therefore keep 170 ps inside the partition, an
external delay of 800 ps, and the chains start and end beside them
(section 7.3). The following table gives the budgets.

.. table:: Partition port budgets

   =======  ================  ==========  ==========  ==========
   Mode     Ports             Input max   Output max  Min
   =======  ================  ==========  ==========  ==========
   func     scan ports        800 ps      800 ps      0
   func     every other port  550 ps      550 ps      0
   shift    every port        5,050 ps    5,050 ps    0
   =======  ================  ==========  ==========  ==========

8.3 Constraints
---------------

Each level has one constraint file for each mode,
``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc``. Both
derate cells and nets by 5 % early and late, and the macros, which have a
typical view only, by 10 %. Sign-off holds ``scan_en`` at 0 in the
functional mode and at 1 in the shift mode. The flow reads the functional
file with ``scan_en`` free, so that hold repair also covers the shift paths,
and gives the paths from ``scan_en`` the ten cycles of one shift period. At
1.000 ns its fanout of several thousand flops would otherwise be the worst
path of every partition, although sign-off never times it at that period.

9 Scan
======

Every flop becomes a scan flop after the floorplan. ``SDFHxN`` replaces
``DFFHQNxN`` (``DFFHQx4`` is never mapped), and since ``SDFH`` has only
``QN`` the chains invert at every stage. The test enable of every clock gate
that synthesis added moves from its tie to ``scan_en``. After a first global
placement the flops are walked in 10 um vertical strips, up one strip and
down the next, and the walk is cut into equal chains. Each chain starts on a
scan input that drives nothing yet and ends on a scan output that the RTL
ties low. The following table gives the chains.

.. table:: Scan chains

   ===============  ======  ==========================================
   Level            Chains  Ports
   ===============  ======  ==========================================
   each lane        2       ``scan_in[1:0]``, ``scan_out[1:0]``
   stream           2       ``scan_in[1:0]``, ``scan_out[1:0]``
   top              2       ``scan_in[11:10]``, ``scan_out[11:10]``
   ===============  ======  ==========================================

10 Flow
=======

Each level runs through ORFS with its settings in ``flow/LEVEL/config.mk``
and the shared ones in ``flow/common.mk``. Outputs land in
``build/flow/LEVEL``. The following table gives the targets.

.. table:: Make targets

   ==========================  ==================================================
   Target                      Result
   ==========================  ==================================================
   ``synth-LEVEL``             netlist and cell report
   ``floorplan-LEVEL``         pins, macros, taps, power grid and scan flops
   ``place-LEVEL``             global placement with stitched chains and its
                               timing report at both corners, then port and
                               repair buffers and legal placement
   ``cts-LEVEL``               clock tree, chain order, SRAM clocks, insertion
                               delay and timing repair (section 7)
   ``grt-LEVEL``               global route with its timing repair
   ``route-LEVEL``             detailed route, antenna repair and fill
   ``finish-LEVEL``            final database, netlist and GDS
   ``abstract-lane``,          LEF and a timing view for each corner (slow,
   ``abstract-stream``         fast, typical) of the routed partition, from
                               extracted parasitics, in ``build/flow/views``
   ``bumps-tile``              the tile's supply feed points for sign-off
   ``check-floorplan-LEVEL``   the placed level against this plan
   ==========================  ==================================================

``LEVEL`` is ``lane``, ``stream`` or ``tile``, and ``synth``, ``floorplan``,
``place``, ``cts``, ``grt``, ``route``, ``finish`` and ``check-floorplan``
alone run every level. The top's synthesis builds the partitions' views
first. Every stage keeps its database in the level's results folder.

Each timing view is written in a session with one corner loaded, from a copy
of the constraints without ``set_driving_cell``. With several corners in a
session every view took the slow corner's clock to output delays, and a
driving cell on the clock port counted into every arc, which hides hold from
the top.

The floorplan check fails unless the placed utilization lies within the
window of section 2.1, every pin lies on the edge planned for its bus, every
macro is flipped only, flush with an edge and facing its pins away from it,
the notch holds nothing and has a keep-out on every metal, the scan chains
trace from input to output with every flop on one, and the routing and
supply layers match the limits.

11 Implementation status
========================

11.1 Placement
--------------

Every level has been placed from its current RTL on this plan and passes
the floorplan check. The clock is ideal at this stage. The following table
gives the setup figures at global placement at the slow corner, with scan
flops, clock gates, derates and uncertainty in.

.. table:: Timing at global placement, slow corner

   ===============  ========  ==========  ========  ==================================================
   Level            WNS       TNS         Placed    Worst path
   ===============  ========  ==========  ========  ==================================================
   ``attn_lane``    0 ps      0 ps        59.4 %    ``u_query.next_word_q`` to ``scan_out[0]``
   ``attn_stream``  0 ps      0 ps        56.2 %    ``u_issue`` slice copy to ``scan_out[1]``
   ``attn_tile``    -31.7 ps  -127 ps     20.7 %    ``res_ready`` to ``returned``
   ===============  ========  ==========  ========  ==================================================

The top was placed on the partitions' timing views after their trees.
``req_ready`` no longer limits the top. Its worst path now runs from the
``res_ready`` input through ten levels of logic to the ``returned`` count,
and a second one from ``req_ready`` to the enable of a clock gate, which
needs 66 ps of gating setup. Both belong in the RTL.

11.2 Clock tree and global route
--------------------------------

The following table gives each partition after its tree and after global
route. Slack is the flow's own, at both corners with the 10 ps hold margin.

.. table:: Partitions after the tree and global route

   ===============  ==========  ===========  ============  ========  =============
   Level            Setup CTS   Setup route  Hold buffers  Overflow  Design area
   ===============  ==========  ===========  ============  ========  =============
   ``attn_lane``    +7.5 ps     +0.5 ps      1,236 + 127   0         5,973 um2
   ``attn_stream``  +1.1 ps     +2.1 ps      3,303 + 171   0         17,645 um2
   ===============  ==========  ===========  ============  ========  =============

The flow's own report at the end of the tree step (``4_cts_final.rpt``) is
written before the hook of section 7 runs, with the SRAM clock pins still
open, and its slack means nothing.

11.3 Route and sign-off
-----------------------

Neither partition has finished its detailed route. The lane came down from
10,198 violations in the first pass to between 7 and 13, where it stayed
through 26 passes on stubborn tiles, and the stream was at 992 in its third
optimization pass when both runs were stopped. There is therefore no routed
database, GDS, final timing view or full sign-off run of any level yet, and
the top was built on views written after the partitions' trees.

The top's global route did not converge (section 11.4). An early sign-off
run of every level after its tree (constraints, exceptions and taps) passed
every check that it holds.

11.4 Top congestion
-------------------

The top's global route kept overflowing through several rounds of extra
iterations, dropping the double spacing of clock nets batch by batch,
starting with the result buffer's gated banks (32 banks of 128 flops). The
partitions' abstracts block M1 to M6 over their area, so the top's own
logic has only the 96 x 35 um top region, the channels and M7 over the
partitions, and the top region also takes lane 3's buses, the stream's east
edge pins and the tile's north pins. The top region needs more room, or the
top's trees must be built without the double-spacing rule, before the top
can be routed.

