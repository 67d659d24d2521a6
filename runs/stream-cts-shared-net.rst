.. =====================================================================
.. stream-cts-shared-net.rst
.. Run record, stream SRAM clocks on a shared tree net
.. =====================================================================

################################
stream-cts-shared-net
################################

1 Run
=====

The stream's tree was built with the SRAM clock pins joined directly to the
ungated tree net that best met a 70 ps lead at the fast corner, counting two
microns of wire as a picosecond. Five of the eight page buffer macros chose
the same net.

.. code-block:: text

   cts: u_key_bank.g_ram\[0\].u_ram.u_macro on delaynet_13_clk, fast arrival 137 ps for a target of 139 ps
   [INFO RSZ-0046] Found 6371 endpoints with hold violations.
       final |  39 |  322 |  0 |  0 |  0 | +5.0% | -298.579 | ... | u_key_bank.g_ram[1].u_ram.u_macro/we_in

2 Diagnosis
===========

The path report at the fast corner gives the SRAM clock a network delay of
612.5 ps against 229.8 ps at the launching register. The net ran across
most of the partition to five 25 fF clock pins, and the arrival at its
driver said nothing of that wire. Hold repair stopped at its 5 % area limit
with the page buffer write enables still 298 ps short.

3 Result
========

Each SRAM now has a ``BUFx4_ASAP7_75t_L`` beside its clock pin, driven from
the chosen tree net, so the tree net sees one small input and the long wire
is never loaded by the macro pins. The run went no further.
