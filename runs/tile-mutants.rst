.. =====================================================================
.. tile-mutants.rst
.. Run record, mutant check of the tile bench
.. =====================================================================

################################
tile-mutants
################################

1 Run
=====

``signoff run signoff/attn_tile.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic, and runs the twelve bench runs on each.

2 First result
==============

The first run caught 25 of 30 over all modules, one short of the bar of 26.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 694 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
         note: survivor 5 (all): rtl/stream_issue.sv:168: ... rst_n stuck at 1 ... value_slice_q
         note: survivor 6 (all): rtl/lane_score.sv:215: bit 14 of '~product' inverted ... over_negative
         note: survivor 17 (all): rtl/stream_drain.sv:89: take_count_q[4] stuck at 0

Survivor 5 needs a reset while value slices are being issued, survivor 6 a
score below the saturation bound, and survivor 17 a gap in the drain words of
lane 1 or 3, which only a result stall in the middle of a result gives.

3 Fix
=====

The bench cases gained a reset in the middle of a sequence's issue
(``reset_mid``, a new directive that resets after a fetch request that can
only go out once slots free), descriptors whose scores saturate both ways and
whose outputs overflow and underflow BF16 (``errors``), and result stalls
inside results in the ``config`` and ``errors`` runs. No RTL changed.

.. table:: Mutant check before and after

   ==================  ========  ========  =====
   Draw                Before    After     Bar
   ==================  ========  ========  =====
   all modules         25 / 30   28 / 30   26
   control logic       18 / 20   18 / 20   14
   ==================  ========  ========  =====

Coverage after the change is 99.6 % of lines and 99.6 % of branches. The
four survivors left are described in the design review notes.
