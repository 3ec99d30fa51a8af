lassign $argv out_dir lib_dir sdc_file
set sources [lrange $argv 3 end]
set report_dir $out_dir/reports
file mkdir $report_dir

# libraries, slow corner
# lvt comes first because the first library fixes the units and lvt is the base flavour
foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
    read_liberty $lib_dir/$macro.lib
}

# cells kept out
# scan is inserted in layout, so every flop must have a scan twin of the same polarity, which
# rules out DFFHQx4 and DFFLQx4. the fractional sizes crowd the pin tracks.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed
set_reset_inputs {rst_core_n rst_mac_n rst_apb_n}
set_thread_count 4

# design
read_rtl -top egress_shaper $sources
read_sdc -read_dir /opt/signoff $sdc_file

# every instantiated clock gate stays, an always-enabled one too
set gates [get_cells -hierarchical *.u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high -stages $out_dir/stages

# netlist
write_netlist $out_dir/egress_shaper.v

# reports
report_results > $report_dir/results.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_cell_usage -flat > $report_dir/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
report_checks -group_path_count 5 -format full > $report_dir/paths.txt
foreach clock {clk_core clk_mac pclk} {
    report_checks -to [get_clocks $clock] -path_count 5 > $report_dir/paths_$clock.txt
}

# cell summary by kind and flavour
set counts [dict create]
set areas [dict create]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        set kind flop
    } elseif {[string match ICG* $master]} {
        set kind clock_gate
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $cell is_inverter]} {
        set kind inverter
    } elseif {[string match TIE* $master]} {
        set kind tie
    } else {
        set kind logic
    }
    switch -glob -- $master {
        *_ASAP7_75t_SL { set flavour SLVT }
        *_ASAP7_75t_L { set flavour LVT }
        *_ASAP7_75t_R { set flavour RVT }
        default { set flavour none }
    }
    set keys [list "kind $kind" total]
    if {$kind ne "macro"} {
        lappend keys "flavour $flavour"
    }
    foreach key $keys {
        dict incr counts $key
        dict set areas $key [expr {[dict exists $areas $key] ? [dict get $areas $key] + $area : $area}]
    }
}
set summary [open $report_dir/summary.txt w]
set total [dict get $counts total]
set standard [expr {$total - ([dict exists $counts "kind macro"] ? [dict get $counts "kind macro"] : 0)}]
puts $summary "shares of flavours are of the $standard standard cells, other shares of all $total cells"
puts $summary [format "%-22s %9s %7s %12s" group cells share area_um2]
foreach key [lsort [dict keys $counts]] {
    set count [dict get $counts $key]
    set base [expr {[string match flavour* $key] ? $standard : $total}]
    puts $summary [format "%-22s %9d %6.1f%% %12.1f" $key $count [expr {100.0 * $count / $base}] [dict get $areas $key]]
}
close $summary

# the specification's bound on the fastest flavour
set slvt_limit 35.0
set slvt_share [expr {[dict exists $counts "flavour SLVT"] ? 100.0 * [dict get $counts "flavour SLVT"] / $standard : 0.0}]
puts [format "SLVT share %.1f%% of standard cells, limit %.0f%%" $slvt_share $slvt_limit]
if {$slvt_share > $slvt_limit} {
    error "SLVT cells exceed the limit"
}
