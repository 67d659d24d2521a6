# =====================================================================
# flavours.tcl
# Cell libraries that a repair may swap to and a database lacks
# =====================================================================

# A routed database holds the cell libraries of the flavours that its
# level was built with. A level whose repair may also take another
# flavour (the tile: SLVT, in its flow settings) names that flavour's
# LEF among its additional LEFs; the LEF is read here as a library, so
# that a swap can name its cells. Nothing is read for a flavour that the
# database holds already.
proc read_missing_flavours {} {
  if {![info exists ::env(ADDITIONAL_LEFS)]} {
    return
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {![regexp {^asap7sc7p5t_28_([A-Z]+)_1x_} [file tail $lef] -> flavour]} continue
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$flavour] ne "NULL"} continue
    read_lef -library $lef
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$flavour] eq "NULL"} {
      error "flavours: $lef gave no INVx1_ASAP7_75t_$flavour"
    }
    # Reading the database marked the flavour's Liberty cells dont-use,
    # since they had no masters then (ORD-2056). The flow's own list
    # applies to them as to the other flavours.
    unset_dont_use [get_lib_cells *_ASAP7_75t_$flavour]
    if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
      set_dont_use $::env(DONT_USE_CELLS)
    }
    puts "flavours: $flavour cells read from [file tail $lef]"
  }
}
