set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
source $repo_dir/tools/layout_steps.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# inputs and outputs
set design_name [env_or DESIGN egress_shaper]
set netlist_file [env_or NETLIST $repo_dir/build/synth/egress_shaper.v]
set sdc_file [env_or SDC $repo_dir/constraints/func.sdc]
set out_dir [env_or OUT_DIR $repo_dir/build/layout]
set placed_chain_file $out_dir/2_place_chains.txt
set chain_file [env_or CHAIN_FILE $out_dir/chains.txt]
set thread_count [env_or NUM_THREADS 4]
file mkdir $out_dir

# platform
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set data_macro fakeram_256x128
set link_macro fakeram7_256x34
set desc_macro fakeram_256x64
set macro_masters [list $data_macro $link_macro $desc_macro]

# slow corner libraries: the flavours that synthesis maps to, and RVT for
# hold cells alone
set lib_files {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz
                 OA_VT_SS_nldm_211120.lib.gz SIMPLE_VT_SS_nldm_211120.lib.gz
                 SEQ_VT_SS_nldm_220123.lib} {
    lappend lib_files $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list VT $vt] $group]
  }
}
foreach macro $macro_masters {
  lappend lib_files $platform_dir/lib/NLDM/$macro.lib
}

# cells kept out of placement repairs, as in synthesis, and every RVT cell
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R}

# hold cells
# Hold repair takes the HB delay cells alone, which the platform bars. In
# RVT they give 15 to 32 ps at FF for 0.058 to 0.087 um2, a fifth more delay
# for the area than in LVT, and two to three times what a BUFx2 or BUFx4
# gives for its area. On run P23 the repair had the LVT delay cells and the
# buffers, and took buffers for 3,043 of its 15,087 cells. The LVT cells stay
# for the shorter delays. HB4xp67 stays barred, because its output slew
# passes the library limit at the slow corner.
set hold_cells {}
foreach flavour {R L} {
  foreach size {1 2 3} {
    lappend hold_cells HB${size}xp67_ASAP7_75t_$flavour
  }
}
# Patterns, not lib cell objects, so that every corner's library is barred.
proc hold_cells_only {} {
  set_dont_use {BUF*_ASAP7* *_ASAP7_75t_R}
  unset_dont_use $::hold_cells
}
proc hold_cells_back {} {
  unset_dont_use {BUF*_ASAP7*}
  set_dont_use $::dont_use_cells
}

# floorplan
set target_utilization 0.66
set utilization_tolerance 0.015
set core_aspect 1.5
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
# a margin of 2.16 um is a whole number of rows and of M4 tracks, so macros
# flush with the core edges keep their pins on track
set core_margin 2.16
# The outline was derived at the first RTL freeze (die 383.400 x 254.880 um)
# and stays, so that the chip's floorplan and the abstract keep their shape.
# The derivation is still printed, and the floorplan check holds the
# starting utilization to its target.
set core_outline {379.080 250.560}
set macro_halo 2.0
set pin_channel 4.0
set pair_gap 1.0
set north_row_offset 0.024
set min_band_width 20.0
set min_spine_height 60.0
set pin_edge_clearance 2.0

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_limit 30
set min_tap_row_width 14

# power grid
set power_net VDD
set ground_net VSS

# routing
set signal_layers M2-M7
set clock_layers M5-M7
set top_signal_layer M7

# placement
set place_density 0.72
set max_wire_length 160
set port_buffer_master BUFx2_ASAP7_75t_L
set scan_clock_buffer_master BUFx6f_ASAP7_75t_SL
set scan_enable_fanout 24
# from the leaves up; the last serves every level above
set scan_enable_masters {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# scan
set scan_chain_count 32
set scan_chain_limit 1500
set scan_clock_ports {clk_core clk_mac pclk}
# registers of es_reset_sync, and the first stage of es_sync
set reset_sync_flops {*rst_stage1_n* *rst_stage2_n*}
set sync_first_stages {*sync_stage1*}
set scan_buffer_master BUFx2_ASAP7_75t_L
set scan_inverter_master INVx2_ASAP7_75t_L

# scan twin of a flop master, or an empty string where there is none
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
    return SDFHx4_ASAP7_75t_$flavour
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc read_libraries {} {
  foreach lib $::lib_files {
    read_liberty $lib
  }
}

proc read_layout_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform_dir/lef/$macro.lef
  }
}

# parasitics
# the platform gives M8 and M9 no resistance, which stops any drop analysis,
# so they take the values of the extraction rules
proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
}

# extraction
# The platform's rules, with the options that bring each tool's extraction to
# sign-off's (runs record, hold correlation)
set extraction_rules $platform_dir/rcx_patterns.rules
set extraction_options [layout_extraction_options]
proc extract_wires {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules {*}$::extraction_options
}

# hold margins
# Derived from the spread between the flow's timer and sign-off's, endpoint
# by endpoint on one routed layout, over the ends within 30 ps of failing
# (runs record, hold correlation). On run P23 the flow read FF hold up to
# 5.6 ps above sign-off. Two causes were measured and taken out: the
# extraction's capacitance (the layout tool's options) and the clock pins'
# long wires (port buffers in the tree stage). The repair also prices every
# net exactly now, where it read most of them quickly before, about 2% off
# by its own count. On run P25 the flow then read hold at
# most 4.0 ps above sign-off at FF, 3.5 ps at SS and 4.0 ps at TT, so the
# repair on extracted wires keeps 4 ps. On global routes the flow read those
# ends of P23 0.3 to 0.9 ps above sign-off on the mean, with a spread of 1.8
# to 2.9 ps, so the repair there keeps 1 ps: what it pads, extraction would
# still find short, and it leaves the nearer ends to the repair on extracted
# wires.
set global_hold_margin 1
set routed_hold_margin 4

proc open_stage {name} {
  set_thread_count $::thread_count
  read_libraries
  read_db $::out_dir/$name.odb
  read_sdc $::sdc_file
  set_layer_parasitics
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# a routed stage in both modes at the slow and fast corners, with the
# constraints of a built tree
proc corner_libraries {corner} {
  lmap lib $::lib_files {string map [list _SS_ _[string toupper $corner]_] $lib}
}

proc open_routed_stage {name} {
  set_thread_count $::thread_count
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::out_dir/$name.odb
  set ::clock_tree_built 1
  read_sdc -mode func $::sdc_file
  set_mode shift
  foreach corner {ss ff} {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
  }
  set ::shift_sdc_file [env_or SHIFT_SDC $::repo_dir/constraints/shift.sdc]
  read_sdc -mode shift $::shift_sdc_file
  set_mode func
  set_layer_parasitics
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# arrival of the rising clock edge at a pin, midway between early and late
proc clock_arrival {pin clock scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# mean arrival at the registers of a clock, macros and clock gates left out
proc register_mean {clock scene} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [clock_arrival $pin $clock $scene]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# The clock nets above a clock pin, from the net at the pin up to the
# root: each net with the arrival of the rising edge at its driver's output
# in the scene, through buffers, inverters and clock gates. Arrivals are
# cached by net name in the array named by cache; with no scene they are 0.
proc clock_net_path {iterm clock scene cache_name} {
  upvar #0 $cache_name cache
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set name [$net getName]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    if {$scene eq ""} {
      set cache($name) 0.0
    } elseif {![info exists cache($name)]} {
      set arrival [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $clock $scene]
      set cache($name) [expr {$arrival eq "" ? "nan" : $arrival}]
    }
    lappend path [list $name $cache($name)]
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set input [[$driver getInst] findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set input [[$driver getInst] findITerm A]
    } else {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# groups of at most limit pins, split in halves across the longer side;
# each pin is a list of iterm, x and y
proc split_bank {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_bank [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_bank [lrange $sorted $half end] $limit]]
}

# violations listed in a router report
proc route_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

proc save_stage {name} {
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
}
