set block [ord::get_db_block]

# Every flop but the reset synchronizers' becomes its scan twin. The twin of a
# DFFHQN has the same D and QN, so polarity holds; DFFHQx4 has Q, and its twin
# gets an inverter on QN.
proc swap_to_scan {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    if {$pin eq "Q"} {
      set inverted [odb::dbNet_create $block "${name}_scan_output"]
      [$scan_inst findITerm QN] connect $inverted
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_inverter_master] "${name}_scan_inverter"]
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect $net
    } else {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
}

set swapped {}
set kept {}
set missing {}
foreach register [all_registers -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $register]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[matches_any [$inst getName] $reset_sync_flops]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    lappend missing "[$inst getName] ([$master getName])"
    continue
  }
  lappend swapped [list $inst $twin]
}
if {[llength $missing] > 0} {
  error "flops without a scan twin: [join [lrange $missing 0 19] {, }]"
}

set counts [dict create]
foreach entry $swapped {
  lassign $entry inst twin
  dict incr counts "[[$inst getMaster] getName] -> $twin"
  swap_to_scan $inst $twin
}

puts "scan swap"
dict for {change count} $counts {
  puts [format "  %6d  %s" $count $change]
}
puts [format "  %6d  reset synchronizer flops kept" [llength $kept]]
foreach name [lsort $kept] {
  puts "          $name"
}
