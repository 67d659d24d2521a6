.. =====================================================================
.. tile-cts-early.rst
.. Run record, tile clock tree on the partitions' tree-stage views
.. =====================================================================

################################
tile-cts-early
################################

1 Run
=====

To start the top while the partitions were routed, the tile was
synthesized, placed and given its tree on timing views written from the
partitions' databases after their trees (placement parasitics). The RTL
included the reworked fetch sequencer.

.. code-block:: text

   cts: mean register latency 701.3 ps
       final | ... | -92.319 | -7.9 | -100.8 | 3 | scan_out[1]
   [INFO RSZ-0032] Inserted 3795 hold buffers.

2 Diagnosis
===========

The worst path runs from lane 0's last scan flop to the tile's
``scan_out[1]``:

.. code-block:: text

    213.1  213.1   clock network delay (propagated)
    944.5 1157.5 ^ u_lane0/scan_out[1] (attn_lane)
     65.6 1223.2 ^ place2621/Y (BUFx12f_ASAP7_75t_L)
     84.5 1307.6 ^ place1674/Y (BUFx12f_ASAP7_75t_L)
   -500.0 1216.2   output external delay
            -92.3   slack (VIOLATED)

The partitions' budgets assumed a register on the far side of every port,
with 550 ps of external delay. The scan ports run straight to tile ports,
whose own budgets (450 ps in, 500 ps out) leave the partition and up to
200 um of top wire about 500 ps together, while the lane used 486 ps of it
alone. The chains also ended wherever the placement walk ended, far from
the scan pins.

The two other failures are top paths from ports into logic, ``res_ready``
to ``returned`` (-64 ps) and ``req_ready`` to the enable of clock gate
``_16320_`` (-69 ps, against a gating setup of 66 ps).

3 Result
========

The partitions' scan ports were given their own budget, first 800 ps of
external delay and then 700 ps (``lane-cts-scan``), and the chains now start
and end beside the scan pins. The routes of both partitions, which had
started, were stopped, and the partitions were rebuilt from their trees.
