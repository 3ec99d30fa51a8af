source [file join [file dirname [info script]] settings.tcl]

open_routed_stage 4_3_clock

set block [ord::get_db_block]
file mkdir $out_dir/reports

# repair on extracted wires
# Estimates on global routes leave a few picoseconds of setup and hold that
# only extraction shows, so the routed design is repaired, routed again
# where it changed, and extracted again, round by round. Only ends that miss
# the hold margin, which settings.tcl derives, are padded.
set routed_setup_margin 5
# Port budgets are taken against the register nearest the mean clock
# arrival, which the constraints pick when they are read. On the first
# routed layout they had picked it on estimated wires, 14 ps off the one
# that sign-off picks, and a scan input missed hold by 3 ps. They are read
# again on extracted wires, so that the repair works to the same reference.
# test pin limits
# scan_en and scan_mode are held by case analysis in both modes, so the
# repair sees no slew on their nets, and with buffers barred from the repair
# below nothing else mends them: sign-off found 149 clock-gate SE pins of
# run P27 over the 320 ps slew limit at SS, on nets of up to 48 pins, and
# once those were mended one reset-synchronizer select inverter on
# scan_mode (322 ps). The case analysis is lifted while the limits are
# repaired on global-route estimates, and the changed nets are routed
# again; the constraints then bring it back.
set before_eco [dict create]
foreach inst [$block getInsts] {
  dict set before_eco [$inst getName] 1
}
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_mode func
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/4_3_clock_drc.rpt -verbose 0
set limit_count 0
foreach inst [$block getInsts] {
  if {![dict exists $before_eco [$inst getName]]} {
    incr limit_count
  }
}
puts "test pin limits: $limit_count cells added"

extract_wires
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
set_mode func
foreach inst [$block getInsts] {
  dict set before_eco [$inst getName] 1
}
file copy -force $out_dir/reports/4_3_clock_drc.rpt $out_dir/reports/4_4_eco_drc.rpt
hold_cells_only
repair_extracted_timing $routed_setup_margin $routed_hold_margin \
  [list -ext_model_file $extraction_rules {*}$extraction_options] [list -skip_remap] [list -hold_missed_only] \
  [list -output_drc $out_dir/reports/4_4_eco_drc.rpt]
hold_cells_back
set eco_count 0
foreach inst [$block getInsts] {
  if {![dict exists $before_eco [$inst getName]]} {
    incr eco_count
  }
}
puts "repairs on the routed database added $eco_count cells"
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
check_antennas -report_file $out_dir/reports/5_antenna.rpt
detailed_route -check_only -output_drc $out_dir/reports/5_route_drc_final.rpt

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/5_final.odb
write_def $out_dir/$design_name.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $out_dir/$design_name.v

# timing on extracted wires
extract_wires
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
  > $out_dir/reports/5_final_setup.rpt
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 \
  > $out_dir/reports/5_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
