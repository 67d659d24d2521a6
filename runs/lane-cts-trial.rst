.. =====================================================================
.. lane-cts-trial.rst
.. Run record, first clock tree trial of the lane
.. =====================================================================

################################
lane-cts-trial
################################

1 Run
=====

The lane's clock tree was built on the placed database of the first
outline (61.776 x 164.16 um), with the SRAM clock pins held off the tree and
joined afterwards to the nearest leaf buffer that drives flops. Setup and
hold were met at both corners after repair, at a high cost in hold buffers.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 46 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 412 sinks.
   [INFO RSZ-0032] Inserted 5984 hold buffers.
     229.9 setup skew

2 Diagnosis
===========

The 230 ps is not skew between registers. It is the clock gating check of
``u_query.u_active_gate``, whose clock gate stands on the tree builder's
macro tree and is clocked 171 ps after the root, against 371 ps at the
register that launches its enable. The registers themselves arrived between
348 ps and 397 ps at the slow corner.

Each hold buffer was traced forward to the endpoint that it serves. The
following table gives the count by endpoint.

.. table:: Hold buffers by endpoint

   ====================================  =======
   Endpoint                              Buffers
   ====================================  =======
   scan flop ``SI``                      3,927
   logic ahead of a register             1,444
   SRAM ``wdata_in``                     435
   scan flop ``D``                       168
   other SRAM inputs and ``SE``          10
   ====================================  =======

Two causes stand out. The SRAMs hung on gated leaves (``_27231_``,
``_27236_``, ``_27237_`` are clock gate outputs), so they were clocked 50 to
60 ps after their write data registers and only when those gates were open,
which is also a functional error. Most of the buffers, however, sat on the
scan chains, whose ``QN`` to ``SI`` hops cross from one clock branch to
another at almost every stage.

3 Result
========

The run decided the two fixes recorded in ``lane-cts-reorder``: SRAM clocks
from an ungated net ahead of their registers, and chains reordered by clock
leaf. Nothing of this run went further.
