.. =====================================================================
.. lane-cts-reorder.rst
.. Run record, scan chains reordered by clock leaf and SRAM clock buffers
.. =====================================================================

################################
lane-cts-reorder
################################

1 Run
=====

The lane's tree was built with the two fixes of ``lane-cts-sram``. After
the tree each scan chain is walked again one leaf net at a time, and each
SRAM gets a clock buffer beside its pin, fed from an ungated net 70 ps
(fast corner) ahead of its earliest input register. The stream was run the
same way.

.. code-block:: text

   scan: scan_in[0] chain of 2859 flops over 366 clock leaves
   scan: scan_in[1] chain of 2859 flops over 344 clock leaves
   cts: u_acc0.u_macro from delaynet_24_clk, fast arrival 88 ps for a target of 100 ps
   [INFO RSZ-0046] Found 642 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1168 hold buffers.

2 Result
========

The following table gives the hold buffers by endpoint against the first
trial. Setup was met at repair in both runs.

.. table:: Lane hold buffers by endpoint

   ==========================  ===============  ================
   Endpoint                    lane-cts-trial   lane-cts-reorder
   ==========================  ===============  ================
   scan flop ``SI``            3,927            439
   logic ahead of a register   1,444            531
   SRAM inputs                 439              4
   scan flop ``D``             168              194
   total                       5,984            1,168
   area added                  7.4 %            1.4 %
   ==========================  ===============  ================

The stream took 2,884 hold buffers (1.2 % of its area) in the same run, of
which 3 at its SRAMs. What is left is mostly the registered partition inputs,
whose minimum input delay of 0 counts from the mean clock arrival, and the
hops between clock leaves that every chain still makes.

The lane's own tree had a mean register latency of 352 ps at the slow
corner and the stream's 452 ps. The common target was set to 455 ps, which
the lane reaches with six root buffers.
