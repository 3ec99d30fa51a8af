lassign $argv out_dir lib_dir sdc_file top
set sources [lrange $argv 4 end]

# the block's libraries and cell bans, slow corner
foreach library [concat \
        [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{LVT,SLVT}_SS_nldm_*.lib.gz] \
        [glob $lib_dir/asap7sc7p5t_SEQ_{LVT,SLVT}_SS_nldm_*.lib]] {
    read_liberty $library
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# a change's logic alone, for an engineering change on a routed database
read_rtl -top $top -ignore_assertions $sources
read_sdc $sdc_file
set_dont_touch [get_cells -hierarchical *.u_icg]
synthesize -effort high
write_netlist $out_dir/$top.v
report_checks -path_count 5 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt
