.. =====================================================================
.. tile-grt-congestion.rst
.. Run record, tile global route that did not converge
.. =====================================================================

################################
tile-grt-congestion
################################

1 Run
=====

The tile was synthesized again from the current RTL, which includes the
reworked fetch sequencer, placed and given its tree on the views of the
rebuilt partitions after their trees. Its global route was then started on
one thread, beside the partitions' detailed routes.

.. code-block:: text

   cts: mean register latency 712.9 ps
       final | ... | -14.433 | -14.4 | -39.0 | 4 | returned\[13\]_reg/D
   [INFO RSZ-0032] Inserted 2478 hold buffers.
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_result.g_entry\[4\].entry_clk

2 Diagnosis
===========

The router did not clear its overflow. After five rounds of 30 extra
iterations, in each of which it dropped the double spacing of another batch
of clock nets, it was stopped after 42 minutes. A second run with
``-allow_congestion`` and 10 iterations looped the same way. The clock nets
that it gave up first are those of the result buffer
(``u_result.g_entry[*].entry_clk``), 32 gated banks of 128 flops. Inside
the partitions M1 to M6 are blocked by their abstracts, so the top's own
logic has only the 96 x 35 um top region, the channels and M7 over the
partitions, and the top region also takes lane 3's buses, the stream's
east edge pins and the tile's north pins. Where the overflow lies was not
reported before the runs were stopped.

The top's setup after the tree was -14.4 ps (TNS -39.0 ps), on the RTL path
from ``res_ready`` to the ``returned`` count. Hold was met with 2,478 hold
buffers.

3 Result
========

The top reached its clock tree. It has no routed database, no GDS and no
sign-off run. The result buffer wants room of its own: either a wider top
region, at the cost of the notch, or clock trees without the double-spacing
rule (``clock_tree_synthesis -apply_ndr none``), which has not been tried.
