.. =====================================================================
.. stream-route.rst
.. Run record, stream from its tree to detailed route
.. =====================================================================

################################
stream-route
################################

1 Run
=====

The stream was rebuilt with the scan budget of ``lane-cts-scan`` from its
placement, through the tree, global route and detailed route to M6 on six
threads.

.. code-block:: text

   scan: scan_in[0] chain of 3749 flops over 433 clock leaves
   cts: mean register latency 438.2 ps
   cts: 3 root delay buffers, mean register latency 455.5 ps for a target of 455 ps
       final | 0 | 4 | 2 | 0 | 0 | +0.0% | 1.142 | 0.0 | 0.0 | 0 | _27878_/ENA
   [INFO RSZ-0032] Inserted 3303 hold buffers.
   Total          2766964        740788           26.77%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 171 hold buffers.
   worst slack max 2.11

2 Result
========

The following table gives the stream at each stage.

.. table:: Stream by stage

   ================  ==========  ============  ========  ===========
   Stage             Setup       Hold buffers  Overflow  Design area
   ================  ==========  ============  ========  ===========
   placement         0 ps        none          none      17,053 um2
   tree              +1.1 ps     3,303         none      17,366 um2
   global route      +2.1 ps     171 more      0         17,645 um2
   ================  ==========  ============  ========  ===========

Hold was met at both corners at every stage, with the 10 ps margin. With
the chains reordered, the stream's own tree came to 438 ps, and three root
buffers bring it to the common 455 ps.

Detailed routing left 15,412 violations after its first pass and 2,132
after the first optimization pass, and was at 992 during the third when the
run was stopped, 94 minutes after it started.

3 Unchecked
===========

No routed database, GDS or final view exists. The early sign-off run on
the tree's database (constraints, exceptions and taps) passed all its 5
checks.
