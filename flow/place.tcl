source [file join [file dirname [info script]] settings.tcl]

open_stage 1_floorplan

# global placement
global_placement -timing_driven -density $place_density

# scan chains by location
source $flow_dir/scan_stitch.tcl

# incremental placement
global_placement -incremental -density $place_density

# design rules
# The buffers that timing-driven placement put in were planned for places
# that the incremental pass has changed, so they are taken out and the nets
# buffered again.
remove_buffers

# clock roots
# Each clock mux stands at the spine's south edge straight above its pin, so
# that every clock crosses the south macro row on a port wire of the same
# short length. The placer had put the clk_mac and pclk muxes by their
# registers, 200 um from the pins, on port wires that the tree stage's
# estimates read up to 40 ps slower than extraction did.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set south_top [$core_box yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] == [$core_box yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set root_y [expr {$south_top + round(($macro_halo + $row_height) * $dbu)}]
foreach port {clk_core clk_mac pclk} {
  set pin_box [[$block findBTerm $port] getBBox]
  set loads [lsort -unique [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {$iterm getInst}]]
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] cells, not one clock mux"
  }
  set mux [lindex $loads 0]
  $mux setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $root_y
  $mux setPlacementStatus PLACED
  puts "clock root of $port: [$mux getName] at the spine above its pin"
}

# port buffers
# Every input that switches meets a buffer at its pin, so that its outside
# load is one known cell. The functional clock ports keep the path to their
# clock mux, and ports under case analysis are left out by the command.
buffer_ports -inputs -buffer_cell $port_buffer_master

# scan_clk is a clock only in shift mode, where it drives all three clock
# muxes, so its port buffer is a clock buffer
set scan_clock_buffers 0
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    replace_cell [get_cells [$inst getName]] $scan_clock_buffer_master
    set_dont_touch [get_cells [$inst getName]]
    incr scan_clock_buffers
  }
}
if {$scan_clock_buffers != 1} {
  error "scan_clk has $scan_clock_buffers port buffers, not one"
}

# scan enable tree
# scan_en reaches every scan flop and clock gate. Its tree is built over
# clusters of its loads by location, at most scan_enable_fanout a buffer,
# level by level up to one buffer at the pin. Under case analysis in both
# modes it has no timing, so only its slew and load limits bind.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
}
set scan_enable_loads [llength $loads]
set level 0
while {[llength $loads] > 1} {
  incr level
  set master [[ord::get_db] findMaster [lindex $scan_enable_masters [expr {min($level, [llength $scan_enable_masters]) - 1}]]]
  set groups [list $loads]
  if {[llength $loads] > $scan_enable_fanout} {
    set groups [split_bank $loads $scan_enable_fanout]
  }
  set next {}
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master scan_enable_l${level}_$index]
    set net [odb::dbNet_create $block scan_enable_l${level}_${index}_net]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {[llength $groups] == 1} {
      set pin_box [[$block findBTerm scan_en] getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  set loads $next
}
[lindex $loads 0 0] connect $scan_enable_net
puts "scan_en tree: $scan_enable_loads loads, $level levels"

# Repairs see no timing on the tree under case analysis, and setup repair
# after the clock tree took out three quarters of its first-level buffers.
set_dont_touch [get_cells scan_enable_l*]

# Output ports are driven by the inverter or buffer of their register, but
# a few are driven by a gate or straight by a flop that has other loads, such
# as apb_pready and the end of a scan chain. Those get a buffer at the pin,
# so that the outside load stays off the logic.
set output_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$driver eq "" || [regexp {^(BUF|INV|TIE)} $driver]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer_master -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer
  incr output_buffers
}
puts "buffered $output_buffers output ports driven by gates or flops"

estimate_parasitics -placement
repair_design -case_ports -max_wire_length $max_wire_length
detailed_placement

# timing repair
# slew repair alone leaves long wires, such as slice write data across the
# spine, on weak repeaters
estimate_parasitics -placement
repair_timing -setup

# legal placement
detailed_placement
improve_placement
check_placement -verbose

# reports
estimate_parasitics -placement
file mkdir $out_dir/reports
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -path_group $name -fields {fanout capacitance slew} -digits 1 \
    > $out_dir/reports/2_place_$name.rpt
}
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
  > $out_dir/reports/2_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage

# threshold voltage flavours, taps left out
set flavours [dict create]
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  incr cell_count
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
dict for {flavour count} $flavours {
  puts [format "cells of flavour %-2s %6d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cell_count}]]
}

# scan enable tree
set scan_enable [get_nets -of_objects [get_ports scan_en]]
puts "scan_en port drives [llength [get_pins -of_objects $scan_enable -filter {direction == input}]] pins"

save_stage 2_place
write_verilog -remove_cells [list $tap_master] $out_dir/2_place.v
