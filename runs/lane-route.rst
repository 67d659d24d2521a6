.. =====================================================================
.. lane-route.rst
.. Run record, lane from its tree to detailed route
.. =====================================================================

################################
lane-route
################################

1 Run
=====

The lane was rebuilt with the scan budget of ``lane-cts-scan`` (700 ps of
external delay on its scan ports) from its placement, through the tree,
global route and detailed route to M6 on five threads.

.. code-block:: text

   scan: scan_in[0] chain of 2859 flops over 363 clock leaves
   cts: 6 root delay buffers, mean register latency 453.9 ps for a target of 455 ps
       final | 0 | 0 | 7 | 0 | 0 | +0.0% | 7.518 | 0.0 | 0.0 | 0 | u_value.product_2\[167\]_reg/D
   [INFO RSZ-0032] Inserted 1236 hold buffers.
   Total          1112313        361924           32.54%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 127 hold buffers.
   worst slack max 0.50

2 Result
========

The following table gives the lane at each stage.

.. table:: Lane by stage

   ================  ==========  ============  ========  ===========
   Stage             Setup       Hold buffers  Overflow  Design area
   ================  ==========  ============  ========  ===========
   placement         0 ps        none          none      5,647 um2
   tree              +7.5 ps     1,236         none      5,871 um2
   global route      +0.5 ps     127 more      0         5,973 um2
   ================  ==========  ============  ========  ===========

Hold was met at both corners at every stage, with the 10 ps margin. The
mean register latency at the slow corner is 453.9 ps against the common
target of 455 ps.

Detailed routing took 25 minutes for its first pass (10,198 violations) and
came down to 7 violations by the third optimization pass. It stayed between
7 and 13 through 26 passes on stubborn tiles.

The run was stopped in its 27th stubborn pass, 95 minutes after it
started, with no routed database.

3 Unchecked
===========

No routed database, GDS or final view exists, so neither the finish step,
the abstracts of the routed lane nor the full sign-off run took place. The
early sign-off run on the tree's database (constraints, exceptions and taps)
passed all its 5 checks.
