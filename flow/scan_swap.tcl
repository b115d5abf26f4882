# Scan flop swap on the linked database, run after the floorplan and before the power grid
set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict create {*}$SCAN_FLOP_MAP]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master_name]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster [dict get $scan_masters $master_name]]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }

  # Until the chains are stitched each flop shifts its own output, so its function is unchanged.
  set output [$scan findITerm Q]
  set output_net [$output getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_scan_q]
    $output connect $output_net
  }
  [$scan findITerm SCD] connect $output_net
  [$scan findITerm SCE] connect $scan_enable_net
  incr swapped
}
puts "scan swap: $swapped flip-flops replaced by scan flops"
