.. =====================================================================
.. lane-cts-scan.rst
.. Run record, scan port budgets of the partitions
.. =====================================================================

################################
lane-cts-scan
################################

1 Run
=====

After ``tile-cts-early`` the partitions' scan ports were given an external
delay of 800 ps, which leaves 170 ps inside the partition, and each chain
was opened at the clock leaf nearest its scan input, so that it starts and
ends beside its scan pins. The lane was rebuilt from synthesis with these
constraints.

.. code-block:: text

   cts: 6 root delay buffers, mean register latency 453.9 ps for a target of 455 ps
       final | ... | -33.231 | -33.2 | -33.2 | 1 | scan_out[1]
       final |  0 | 1230 | 0 | +1.5% | -24.013 | -45.482 | dr_data[167]_reg/SI

2 Diagnosis
===========

Both ends now lie at the pins, but 170 ps is too little. The last flop's
clock to output delay (63 ps) and two buffers to the pin took 206 ps from its
clock, and the first flop, clocked 36 ps after the mean at the fast corner,
needed a hold buffer that the 24 ps of setup slack on the same path could
not take.

.. code-block:: text

     62.7  540.3 v u_value.product_2[85]_reg/QN (SDFHx1_ASAP7_75t_L)
     36.2  576.4 v rebuffer4070/Y (BUFx6f_ASAP7_75t_L)
    106.9  683.3 v place2283/Y (BUFx12f_ASAP7_75t_L)
   -800.0  655.9   output external delay
            -33.2   slack (VIOLATED)

3 Result
========

The scan ports' external delay is 700 ps, which leaves 270 ps inside the
partition and about 200 ps for the top's wire from the farthest lane to the
tile's scan pins. Both partitions were rebuilt from their trees with it.
