source [file join [file dirname [info script]] settings.tcl]


open_routed_stage 3_cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out_dir/reports

# global route
# Signals stop at M7, since M8 and M9 carry the power mesh. A quarter of
# every layer is kept back for the detailed router.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $out_dir/reports/4_1_congestion.rpt -verbose
write_db $out_dir/4_1_global.odb

# repair on global routes
# The first hold repair. Its margin is set by settings.tcl from the spread
# between global-route estimates and sign-off.
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_remap
hold_cells_only
repair_timing -hold -hold_margin $global_hold_margin -hold_missed_only
hold_cells_back
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/reports/4_2_congestion.rpt
global_connect
write_db $out_dir/4_2_repair.odb

set added_area 0.0
set added_count 0
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    set master [$inst getMaster]
    set added_area [expr {$added_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr added_count
  }
}
puts [format "repair on global routes added %d cells, %.1f um2" $added_count $added_area]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# antennas
check_antennas -report_file $out_dir/reports/4_2_antenna.rpt

# detailed route
# The router stops once its violation count no longer falls, and a further
# call that goes on from the wires it left has cleared the rest (54 shorts
# on M6 beside the central macros in one run), so it is called again while
# its report still lists violations.
detailed_route -output_drc $out_dir/reports/4_3_route_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [route_violations $out_dir/reports/4_3_route_drc.rpt] > 0} {incr round} {
  puts "detailed route round [expr {$round + 1}]"
  detailed_route -output_drc $out_dir/reports/4_3_route_drc.rpt -verbose 1
}
write_db $out_dir/4_3_detail.odb
