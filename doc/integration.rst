.. =====================================================================
.. integration.rst
.. Notes for integrating the tile macro
.. =====================================================================

##########################################
Mtwara-ATTN integration notes
##########################################

1 Hand-off
==========

The tile is delivered as one hard macro with two kinds of hardened partition
inside. Each level is built from this repository by ``make`` and has the
following views under ``build/`` once its flow has run to the end;
``make handoff`` collects them, frozen and ECO'd, under ``build/handoff``
with a manifest of each file's run.

.. table:: Views of each level

   ==========  =====================================================  ======================
   View        File                                                   Levels
   ==========  =====================================================  ======================
   GDS         ``flow/LEVEL/results/asap7/LEVEL/repair/6_final.gds``  every level
   netlist     ``flow/LEVEL/results/asap7/LEVEL/repair/6_final.v``    every level
   LEF         abstract of the routed block                           ``attn_lane``, ``attn_stream``, ``attn_tile``
   Liberty     one file a corner (slow, fast, typical)                ``attn_lane``, ``attn_stream``, ``attn_tile``
   SPEF        extracted by sign-off, one file a corner               every level
   SDC         ``constraints/LEVEL.func.sdc``, ``LEVEL.shift.sdc``    every level
   ==========  =====================================================  ======================

No view is committed. The README says which of them the current state of the
flow produces.

The Liberty views are timing models written one corner a session. Their
delay arcs are nominal, and the chip's own derates apply to them as to any
cell. Their input setup and hold checks already carry the level's on-chip
variation (0.95 early, 1.05 late in its constraints): each check is raised
by what the derates cost the input's worst path inside the level, up to
80.6 ps of setup on the stream's slow view (run ``fifth-pass``). A check
is a single figure, written for an ideal edge at the pin, so an input that
the chip drives with a slow transition reads better in the view than
flat timing finds it: the tile's sign-off read one lane input 20 ps better
than flat timing, which reaches that pin with a 144 ps slew. For this
reason the tile's placement gives every partition pin that an input port
drives through buffers from more than 40 um away a buffer of the
partitions' driving cell (BUFx2) at the pin, so that the pin sees a sharp
edge (18 to 26 ps at the lanes' scan pins in the placement trial of run
``ninth-pass``, section 1). A chip that drives the tile's inputs
should likewise drive the tile's pins no more weakly than the driving cell
that the tile's constraints assume, a BUFx2 at each input.

2 Placement in the chip
=======================

The tile is an L-shaped block. The tile router must take the northeast notch,
and every tile pin sits on the two notch edges: ``kv_`` on the east-facing
edge and every other link, the clock, the reset and scan on the north-facing
edge, with ``clk`` nearest the inner corner. Nothing of the tile lies in the
notch on any layer. The tile uses M1 to M7 for signals and M8 and M9 for
power only, so the router may not cross the tile above M7.

3 Timing
========

Every port is registered next to the notch, and every output comes from a
register, except that ``req_ready`` and ``res_ready`` drive the load enable of
their output registers. The port budgets of interface section 2 count from
the mean clock arrival at the top's own registers, as the tile's sign-off
measures it, and the project's flat timing takes the same reference. The mean
of every register of the tile, the partitions' included, lies 20.4 ps
earlier at FF (40.0 ps at SS), so a chip that takes that mean as the tile's
reference reads the input ports' hold that much shorter. The flow repairs
the input paths' hold against 25 ps more for this reason. The clock is
1.000 ns in the functional mode and 10.000 ns in scan shift. The top's own registers are
clocked on a branch that carries the partitions' common insertion delay, so
paths across a partition boundary need no hold fix beyond their own.

4 Reset and test
================

``rst_n`` is synchronous and active low, registered at the tile input and
again inside each level. Interface section 7 gives the cycles in
which the registered reset is active and the ports' behaviour on entry and
exit. Scan is mux-D with 12 chains
(``scan_in[11:0]`` to ``scan_out[11:0]``): chains 0 to 7 run through the four
lanes, 8 and 9 through the stream partition, and 10 and 11 through the top.
The scan flops have only an inverted output, so a chain may invert its data;
the scan shift simulation reports each chain's length and polarity.
``scan_en`` is held low in the functional mode.

5 Power
=======

The tile has one supply pair, VDD and VSS. The partitions end on M6, and the
top carries M7 straps and an M8 and M9 mesh. The top must be fed at bumps on a
50 um grid for each rail, VDD and VSS offset by 25 um, with a row of bumps over
the stream's SRAM strip. The static IR budget of 3 % is split 2.5 % in the top
and 0.5 % in each partition. Each 256x128 SRAM draws 5 mW and each 64x64
register file 3 mW at 1 GHz.
