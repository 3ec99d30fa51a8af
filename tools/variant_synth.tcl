lassign $argv out_dir lib_dir top
set sources [lrange $argv 3 end]

# libraries, slow corner, one flavour
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# design
read_rtl -top $top -ignore_assertions $sources
set gates [get_cells -hierarchical *.u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages
write_netlist $out_dir/netlist.v
