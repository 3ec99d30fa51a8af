source [file join [file dirname [info script]] settings.tcl]

# A trial, not a stage of the flow: the clk_core and clk_mac trees evened
# out again on extracted wires of the detailed-routed database. The run
# record of the clock trees gives its results.
set_thread_count $thread_count
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $out_dir/4_3_detail.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
define_process_corner -ext_model_index 0 X

# hold and the macros
# The evening takes back any round that breaks a hold check that was met,
# and the repair stage pads hold afterwards, so hold is set aside in this
# session alone. Shift mode is not loaded, since scan_clk's own skew, which
# no limit bounds, would decide the rounds. The SRAM clock buffers are taken
# out of the timing, so that their lead is not evened away.
set_false_path -hold -from [all_clocks] -to [all_clocks]
set sram_buffers [get_cells *_clock_buffer]
set_disable_timing -from A -to Y $sram_buffers

set routed_even_skew 30
set routed_even_slew 30
even_routed_clock_trees $routed_even_skew $routed_even_slew 4 \
  [list -ext_model_file $extraction_rules {*}$extraction_options] \
  [list -output_drc $out_dir/reports/4_3_even_drc.rpt]
unset_disable_timing -from A -to Y $sram_buffers

write_db $out_dir/4_3_even.odb
write_def $out_dir/4_3_even.def
