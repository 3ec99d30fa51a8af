# usage: HOLD_ODB=DB HOLD_CORNER=ff HOLD_MODE=func HOLD_WIRES=global HOLD_PARTS=out.tsv \
#        <layout tool> -exit scripts/hold_parts.tcl
# One line for each hold endpoint whose worst slack lies under HOLD_SLACK_MAX
# (ps), with the slack taken apart into its terms:
#   slack = clk-to-Q + wire - skew - OCV + ... - hold time - uncertainty
# where skew is the capture edge less the launch edge without derates, and
# OCV what the derates add on the part of the tree that launch and capture
# do not share (after the reconvergence credit). Every clock cell and wire
# carries the same early and late derate in both modes, so the arrivals
# without derates are the derated ones divided by the derate. A port's
# launch edge is its reference register's clock pin, and the driving cell's
# delay counts with the wire.
# One corner is loaded a session, as in sign-off. HOLD_WIRES is placement or
# global (estimates), extract (the flow's extraction of the routed wires) or
# a SPEF file. HOLD_SESSION=flow loads the
# routed stage as the flow does, both modes at the slow and fast corners in
# one session, extracts the wires there and reports the scene of the corner
# and mode asked for. HOLD_SINKS names a file for the clock arrival at every
# register clock pin, midway between early and late. HOLD_INPUTS=alone times
# each input of a gate on its own table, as sign-off does, where the flow's
# steps take inputs that carry one signal as switching together (joint, the
# default).

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] extracted_session.tcl]

set db_file [env_or HOLD_ODB ""]
set corner [env_or HOLD_CORNER ff]
set mode [env_or HOLD_MODE func]
set wires [env_or HOLD_WIRES global]
set table_file [env_or HOLD_PARTS ""]
set slack_max [env_or HOLD_SLACK_MAX 40]
set extra_libs [env_or HOLD_EXTRA_LIBS ""]
set session [env_or HOLD_SESSION single]
set sinks_file [env_or HOLD_SINKS ""]
set inputs [env_or HOLD_INPUTS joint]

proc fail {message} {
  puts "hold parts: ERROR $message"
  flush stdout
  exit 2
}

if {$db_file eq "" || $table_file eq ""} {
  fail "HOLD_ODB and HOLD_PARTS must be set"
}
if {$corner ni {ss tt ff} || $mode ni {func shift} || $inputs ni {joint alone}} {
  fail "corner $corner, mode $mode or inputs $inputs unknown"
}

set early_derate 0.95
set late_derate 1.05

try {
  if {$session eq "flow"} {
    if {$corner eq "tt"} {
      fail "the flow's session holds no typical corner"
    }
    open_extracted_session $db_file [file rootname $table_file].spef
    set func_references [list clk_core $::core_outside clk_mac $::mac_outside pclk $::apb_outside]
    set shift_references [list scan_clk $::test_outside]
    if {$mode eq "func"} {
      set scene $corner
      set references $func_references
    } else {
      set scene shift_$corner
      set references $shift_references
    }
    set_mode $mode
    set scene_args [list -scenes $scene]
  } else {
    set_thread_count $thread_count
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
    foreach lib $extra_libs {
      read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
    }
    read_db $db_file
    set_layer_parasitics
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {$wires eq "placement"} {
      estimate_parasitics -placement
    } elseif {$wires eq "global"} {
      set_global_routing_layer_adjustment $signal_layers 0.25
      global_route -allow_congestion
      estimate_parasitics -global_routing
    } elseif {$wires eq "extract"} {
      extract_wires
      write_spef [file rootname $table_file].spef
      read_spef [file rootname $table_file].spef
    } elseif {[file exists $wires]} {
      read_spef $wires
    } else {
      fail "HOLD_WIRES $wires is neither an estimate nor a SPEF file"
    }
    # The constraints come after the wires, as in sign-off, since each port
    # budget takes its reference register by the clock arrivals at hand.
    set ::clock_tree_built 1
    if {$mode eq "func"} {
      read_sdc $sdc_file
      set references [list clk_core $::core_outside clk_mac $::mac_outside pclk $::apb_outside]
    } else {
      read_sdc [env_or SHIFT_SDC $repo_dir/constraints/shift.sdc]
      set references [list scan_clk $::test_outside]
    }
    set scene [lindex [sta::scenes] 0]
    set scene [$scene name]
    set scene_args {}
  }

  if {$inputs eq "alone"} {
    time_inputs_alone
  }

  # early arrival at each port budget's reference pin
  set reference_arrival [dict create]
  foreach {clock arguments} $references {
    set pin [dict get $arguments -reference_pin]
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      fail "no $clock arrival at the reference pin $pin"
    }
    dict set reference_arrival $clock $early
    puts "hold parts: $clock ports against [get_full_name $pin], early arrival $early ps"
  }

  set block [ord::get_db_block]
  set output [open $table_file w]
  puts $output "# [join [list corner $corner mode $mode wires [file tail $wires] db [file tail $db_file] inputs $inputs] { }]"
  puts $output [join {class endpoint startpoint launch capture slack launch_edge capture_edge skew ocv credit
    clock_to_q wire hold uncertainty} "\t"]
  set count 0
  foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max $slack_max {*}$scene_args] {
    if {![$path_end is_check]} {
      continue
    }
    set ps 1e12
    set slack [expr {[$path_end slack] * $ps}]
    set hold [expr {[$path_end margin] * $ps}]
    set arrival [expr {[$path_end data_arrival_time] * $ps}]
    set required [expr {[$path_end data_required_time] * $ps}]
    set capture_edge [expr {[$path_end target_clk_arrival] * $ps}]
    # check_crpr is the signed change to the required time, so the credit
    # is its negative; clk_skew is the launch edge less the capture edge
    # with uncertainty and credit, which gives the launch edge of a register
    set credit [expr {-[$path_end check_crpr] * $ps}]
    set uncertainty [expr {$required - $capture_edge + $credit - $hold}]
    set points [$path_end points]
    set first [lindex $points 0]
    set first_pin [$first pin]
    set start_name [get_full_name $first_pin]
    set end_name [get_full_name [$path_end pin]]
    set launch [get_name [$path_end startpoint_clock]]
    set capture [get_name [$path_end endpoint_clock]]
    if {[$first_pin is_top_level_port]} {
      if {![dict exists $reference_arrival $launch]} {
        fail "no reference for the port $start_name of $launch"
      }
      set launch_edge [dict get $reference_arrival $launch]
      set clock_to_q 0.0
    } else {
      set launch_edge [expr {[$path_end clk_skew] * $ps + $required - $hold}]
      set clock_to_q [expr {[$first arrival] * $ps - $launch_edge}]
    }
    set wire [expr {$arrival - $launch_edge - $clock_to_q}]
    set skew [expr {$capture_edge / $late_derate - $launch_edge / $early_derate}]
    set ocv [expr {$capture_edge - $capture_edge / $late_derate + $launch_edge / $early_derate - $launch_edge - $credit}]

    # the interfaces of the hold report, by the path's ends
    set end_pin [$path_end pin]
    set end_lib_pin [get_property $end_pin lib_pin_name]
    set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
    if {[[$end_inst getMaster] isBlock]} {
      set class sram
    } elseif {$end_lib_pin eq "SI"} {
      set class scan
    } elseif {[$first_pin is_top_level_port] && [string match in_* $start_name]} {
      set class ingress
    } elseif {[$first_pin is_top_level_port]} {
      set class port
    } elseif {$launch ne $capture} {
      set class crossing
    } else {
      set class register
    }
    puts $output [join [list $class $end_name $start_name $launch $capture \
      {*}[lmap value [list $slack $launch_edge $capture_edge $skew $ocv $credit $clock_to_q $wire $hold $uncertainty] \
        {format %.2f $value}]] "\t"]
    incr count
  }
  close $output
  if {$sinks_file ne ""} {
    set sinks [open $sinks_file w]
    foreach {clock arguments} $references {
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        sta::redirect_string_begin
        report_arrival -scene $scene -digits 4 $pin
        set text [sta::redirect_string_end]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          puts $sinks "$clock\t[get_full_name $pin]\t[format %.2f [expr {($early + $late) / 2.0}]]"
        }
      }
    }
    close $sinks
  }
  puts "hold parts: $count endpoints under $slack_max ps at $corner in $mode, in $table_file"
} on error {message} {
  fail $message
}
