# =====================================================================
# attn_tile.toml
# Sign-off configuration of the tile top level
# =====================================================================

include = "signoff/attn_tile.limits.toml"
design  = "designs/attn_tile.json"
patience = 3

[vars]
results = "build/flow/attn_tile/results/asap7/attn_tile/base"
lane    = "build/flow/attn_lane/results/asap7/attn_lane/base"
stream  = "build/flow/attn_stream/results/asap7/attn_stream/base"
views   = "build/views"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/attn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/attn_tile.shift.sdc"]

# ---------------------------------------------------------------------
# Hardened partitions and memories
# ---------------------------------------------------------------------
[[macro]]
name = "attn_lane"
lef  = "$views/attn_lane.lef"
gds  = "$lane/6_final.gds"
lib  = { slow = "$views/attn_lane_slow.lib", fast = "$views/attn_lane_fast.lib", typical = "$views/attn_lane_typical.lib" }

[[macro]]
name = "attn_stream"
lef  = "$views/attn_stream.lef"
gds  = "$stream/6_final.gds"
lib  = { slow = "$views/attn_stream_slow.lib", fast = "$views/attn_stream_fast.lib", typical = "$views/attn_stream_typical.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplanning and stitched after placement"
