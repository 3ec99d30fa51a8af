source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

# corners and modes
define_corners ss ff
proc corner_libraries {corner} {
  lmap lib $::lib_files {string map [list _SS_ _[string toupper $corner]_] $lib}
}
foreach corner {ss ff} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $out_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_mode shift
foreach corner {ss ff} {
  define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
}
set shift_sdc_file [env_or SHIFT_SDC $repo_dir/constraints/shift.sdc]
read_sdc -mode shift $shift_sdc_file
set_mode func
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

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
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set hold_margin 5
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_remap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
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
proc route_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

detailed_route -output_drc $out_dir/reports/4_3_route_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [route_violations $out_dir/reports/4_3_route_drc.rpt] > 0} {incr round} {
  puts "detailed route round [expr {$round + 1}]"
  detailed_route -output_drc $out_dir/reports/4_3_route_drc.rpt -verbose 1
}
write_db $out_dir/4_3_detail.odb

# repair on extracted wires
# Estimates on global routes leave a few picoseconds of setup and hold that
# only extraction shows, so the routed design is repaired, routed again
# where it changed, and extracted again, round by round. The margins cover
# the distance to the sign-off timer seen on the first routed layout, and
# only ends that miss the hold margin are padded.
set routed_setup_margin 5
set routed_hold_margin 5
define_process_corner -ext_model_index 0 X
# Port budgets are taken against the register nearest the mean clock
# arrival, which the constraints pick when they are read. On the first
# routed layout they had picked it on estimated wires, 14 ps off the one
# that sign-off picks, and a scan input missed hold by 3 ps. They are read
# again on extracted wires, so that the repair works to the same reference.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
set_mode func
set before_eco [dict create]
foreach inst [$block getInsts] {
  dict set before_eco [$inst getName] 1
}
file copy -force $out_dir/reports/4_3_route_drc.rpt $out_dir/reports/4_4_eco_drc.rpt
unset_dont_use $hold_cells
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -repair_args [list -skip_remap] -hold_args [list -hold_missed_only] \
  -route_args [list -output_drc $out_dir/reports/4_4_eco_drc.rpt]
set_dont_use $hold_cells
set eco_count 0
foreach inst [$block getInsts] {
  if {![dict exists $before_eco [$inst getName]]} {
    incr eco_count
  }
}
puts "repair on extracted wires added $eco_count cells"
for {set round 1} {$round <= 3 && [route_violations $out_dir/reports/4_4_eco_drc.rpt] > 0} {incr round} {
  puts "detailed route after repair, round $round"
  detailed_route -output_drc $out_dir/reports/4_4_eco_drc.rpt -verbose 1
}
write_db $out_dir/4_4_eco.odb

# fill
# Fill cells only, since decap cells placed after routing can break spacing
# to the wires. Every flavour is offered, and each gap takes that of its
# neighbours.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# checks
check_antennas -report_file $out_dir/reports/4_antenna.rpt
detailed_route -check_only -output_drc $out_dir/reports/4_route_drc_final.rpt

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/4_route.odb
write_def $out_dir/$design_name.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $out_dir/$design_name.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design_name.spef
read_spef $out_dir/$design_name.spef
foreach scene {ss ff shift_ss shift_ff} {
  puts "scene $scene"
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format end -digits 1
}
report_tns -digits 1
report_tns -min -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -scenes ss -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 \
  > $out_dir/reports/4_route_setup.rpt
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 \
  > $out_dir/reports/4_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
