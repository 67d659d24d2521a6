# =====================================================================
# floorplan.tcl
# Tile pins and notch keep-out
# =====================================================================

source $::env(FLOW_DIR)/pins.tcl

# ---------------------------------------------------------------------
# East-facing notch edge
# ---------------------------------------------------------------------
# Each ingress pin faces its stream pin across the kv channel, where
# its port register sits.
set slots [track_slots M4 [expr {$plan::notch_y + $plan::kv_start}] $plan::tile_height $plan::pin_step]
set ports {}
foreach bus $plan::kv_order {
  lappend ports {*}[port_bits $bus]
}
place_row $ports east $plan::notch_x $slots

# ---------------------------------------------------------------------
# North-facing notch edge
# ---------------------------------------------------------------------
# clk stands nearest the inner corner, then reset, scan and the
# command, fetch request and result links. The pins keep clear of the M7
# straps, under which the edge rail's via stack has a pad on M5.
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set straps [strap_bands {*}$plan::m7_straps $core_x $plan::tile_width]
set slots [track_slots M5 [expr {$plan::notch_x + $plan::tile_north_start}] $plan::tile_width $plan::pin_step $straps]
set ports {}
foreach bus $plan::tile_north_order {
  lappend ports {*}[port_bits $bus]
}
place_row $ports north $plan::notch_y $slots
check_pins_placed

# ---------------------------------------------------------------------
# Notch keep-out
# ---------------------------------------------------------------------
# The router owns the notch, so it gets an obstruction on every metal
# and a placement blockage. The global placer spreads cells over the
# outline's bounding box and would otherwise put some there.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set notch [list $plan::notch_x $plan::notch_y $plan::tile_width $plan::tile_height]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}[lmap value $notch {expr {round($value * $unit)}}]
}
create_blockage -region $notch

# The notch's obstruction ends on the outline, and the router put an M2
# wire 10 nm from its east-facing edge (run tile-closure). A band of
# 0.1 um along that edge on M1 to M3, which carry no pins there, keeps
# wires a spacing away, and cells stand one site clear of it. The
# north-facing edge is left as it is: the last row's rail runs 54 nm
# below it.
set band [list [expr {$plan::notch_x - 0.1}] $plan::notch_y $plan::notch_x $plan::tile_height]
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $band {expr {round($value * $unit)}}]
}
create_blockage -region [list [expr {$plan::notch_x - 0.216}] $plan::notch_y $plan::notch_x $plan::tile_height]

# ---------------------------------------------------------------------
# kv channel
# ---------------------------------------------------------------------
# The channel between the stream and the east-facing notch edge holds
# the kv port registers. Global placement would spill the result buffer
# into it from the inner notch corner, where global routing then ran out
# of vertical tracks, so it is held at 30 % density until legalization.
set kv_channel [list $plan::stream_width $plan::notch_y $plan::notch_x $plan::tile_height]
create_blockage -region $kv_channel -max_density 30

# ---------------------------------------------------------------------
# Lane side edges
# ---------------------------------------------------------------------
# The router ran an M3 wire on the track 27 nm west of lane 3's west
# edge and left an M2 spacing violation against the lane where it
# turned (net2633 at (211.24, 148.69) um, run seventh-pass). As on the
# notch edge, a band of 0.1 um along each lane's west and east edges on
# M1 to M3, which carry no lane pins there (the pins stand on the north
# edge), keeps wires a spacing away. Cells stand the rows' halo clear.
foreach x $plan::lane_x {
  set bands {}
  if {$x > 0} {
    lappend bands [list [expr {$x - 0.1}] $x]
  }
  lappend bands [list [expr {$x + $plan::lane_width}] [expr {$x + $plan::lane_width + 0.1}]]
  foreach band $bands {
    lassign $band x0 x1
    foreach layer {M1 M2 M3} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value [list $x0 $plan::lane_y $x1 [expr {$plan::lane_y + $plan::lane_height}]] \
          {expr {round($value * $unit)}}]
    }
  }
}
