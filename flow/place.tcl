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
# buffered again. scan_en is held by case analysis in the functional
# constraints, so its net is buffered only with -case_ports, and its fanout
# limit makes the tree.
remove_buffers

# port buffers
# Every input that switches meets a buffer at its pin, so that its outside
# load is one known cell. The functional clock ports keep the path to their
# clock mux, and ports under case analysis are left out by the command;
# scan_clk, a clock only in shift mode, is buffered like a data input.
buffer_ports -inputs -buffer_cell $port_buffer_master

# Output ports are driven by the inverter or buffer of their register, but
# a few are driven by a gate or straight by a flop that has other loads, such
# as apb_pready and the end of a scan chain. Those get a buffer at the pin,
# so that the outside load stays off the logic.
set block [ord::get_db_block]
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

set_max_fanout $scan_enable_fanout [get_ports scan_en]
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
