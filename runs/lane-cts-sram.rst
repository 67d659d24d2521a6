.. =====================================================================
.. lane-cts-sram.rst
.. Run record, lane SRAM clocks moved ahead of their registers
.. =====================================================================

################################
lane-cts-sram
################################

1 Run
=====

The lane was placed on the new outline (61.776 x 155.52 um) and its tree
built twice with the SRAM clock pins moved to ungated nets. In the first
run each SRAM joined the nearest ungated net that arrives 80 ps (slow
corner) before the earliest register feeding it. In the second the lead was
70 ps at the fast corner, where hold is decided.

.. code-block:: text

   cts: u_acc2.u_macro on clknet_1_0_0_clk_regs, arrival 285 ps for a target of 275 ps
   [INFO RSZ-0046] Found 3507 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5807 hold buffers.

   cts: u_acc1.u_macro on clk_regs, fast arrival 102 ps for a target of 99 ps
   [INFO RSZ-0046] Found 3297 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5584 hold buffers.

2 Diagnosis
===========

The SRAM inputs cleared, but the total barely moved. The following table
gives the hold buffers by endpoint.

.. table:: Hold buffers by endpoint

   ==========================  ===============  ===============
   Endpoint                    lane-cts-trial   fast lead 70 ps
   ==========================  ===============  ===============
   scan flop ``SI``            3,927            3,788
   logic ahead of a register   1,444            1,296
   SRAM inputs                 439              253
   scan flop ``D``             168              247
   total                       5,984            5,584
   ==========================  ===============  ===============

The scan chains are the main cause. The remaining SRAM buffers come from
nets that were shared by several SRAMs across the lane (a 25 fF clock pin
each), which arrive later than the driver's own arrival suggests.

3 Result
========

Each SRAM gets a clock buffer of its own beside its clock pin, and the
chains are reordered by clock leaf (``lane-cts-reorder``).
