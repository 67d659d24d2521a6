# =====================================================================
# scan_swap.tcl
# Flops to scan flops, test enables to scan_en
# =====================================================================

# SDFHxN has the pins of DFFHQNxN plus SE and SI. odb swaps masters
# only between equal pin lists, so each flop is rebuilt under its own
# name. Flops of any other kind would break a chain and stop the flow.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set gates 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    set name [$inst getName]
    set connections {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        lappend connections [[$term getMTerm] getName] [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    error "scan: [$inst getName] is a $master, which no chain can take"
  } elseif {[regexp {^ICG} $master]} {
    # Synthesis ties the test enable of its own clock gates low.
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
      $enable disconnect
      $enable connect $scan_enable
      incr gates
    }
  }
}

# Tie cells that drove only the gates' test enables
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set net [$term getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      break
    }
  }
}

puts "scan: $swapped flops swapped, $gates clock gate test enables on scan_en"
