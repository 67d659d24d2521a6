# =====================================================================
# plan.mk
# Tile floorplan sizes shared by every level
# =====================================================================

# Sizes are in um. Widths are multiples of 0.432 um, the least common
# multiple of the cell site and the M3 and M5 pitches. Heights are
# multiples of 2.16 um, a whole number of rows and of M4 tracks, and
# the stream's origin falls on 8.64 um, which adds the M6 pitch. The
# derivation is in the floorplan document.

# ---------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------
export PLAN_LANE_WIDTH    = 61.776
export PLAN_LANE_HEIGHT   = 155.52
export PLAN_STREAM_WIDTH  = 183.600
export PLAN_STREAM_HEIGHT = 166.32

# ---------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------
export PLAN_CHANNEL       = 8.64
export PLAN_NOTCH_WIDTH   = 96.336
export PLAN_NOTCH_HEIGHT  = 131.76

# ---------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------
# Mean register latency of every partition at the slow corner, in ps.
# The stream's own tree set it, and each partition is brought up to it
# with root buffers.
export PLAN_INSERTION_DELAY = 455
