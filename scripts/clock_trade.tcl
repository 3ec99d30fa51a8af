# usage: TRADE_ODB=5_final.odb TRADE_OUT=out.txt <layout tool> -exit scripts/clock_trade.tcl
# What useful skew could still take off the hold-fix cells of clk_core
# register paths, on a routed layout, without changing it. Each D pin that a
# chain of hold-fix cells feeds is an end; a clock net at the pins of
# registers is a leaf. A leaf can be advanced by d, which pays at its own
# ends, while every register on it keeps its setup slack in (at SS) and the
# hold slack of the paths it launches (at FF, both modes) above the margins;
# or delayed by d, which pays at the ends that its registers launch to, while
# they keep the setup slack of the paths they launch and the hold slack of
# their own inputs. Both moves stay inside the register window of the
# specification at SS. An end pays when its chain's delay, less the room the
# move gives, still meets the hold margin: the chain could then go. The
# leaves are judged one at a time, so the figures are an upper bound for
# moves that don't meet each other.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] extracted_session.tcl]

set db_file [env_or TRADE_ODB ""]
set out_file [env_or TRADE_OUT ""]
set setup_keep 5.0
set hold_keep $routed_hold_margin
# the register window of the specification: sinks 35 ps before to 25 ps after the mean
set window_early 35.0
set window_late 25.0

proc fail {message} {
  puts "clock trade: ERROR $message"
  flush stdout
  exit 2
}
if {$db_file eq "" || $out_file eq ""} {
  fail "TRADE_ODB and TRADE_OUT must be set"
}

# earliest data arrival at a pin in a scene, rise or fall, for the first
# clock that reaches it
proc data_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):[-0-9.]+} $text -> rise fall]} {
    fail "no arrival at $pin: $text"
  }
  return [expr {min($rise, $fall)}]
}

# worst slack through a pin; a pin that the register lacks, or that no
# constrained path passes, leaves no bound
proc pin_slack {pin side scenes} {
  set worst 1e9
  set pins [get_pins -quiet $pin]
  if {[llength $pins] == 0} {
    return $worst
  }
  foreach scene $scenes {
    if {[catch {sta::find_timing_paths -path_delay $side -through $pins -scenes $scene \
        -group_path_count 1 -endpoint_path_count 1} found]} {
      if {[string match *STA-0511* $found]} {
        continue
      }
      error $found
    }
    set path [lindex $found 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return $worst
}

try {
  open_extracted_session $db_file [file rootname $out_file].spef
  set block [ord::get_db_block]

  # ends: D pins fed by a chain of hold-fix cells, with the chain's delay
  # at FF (input of the first cell to the D pin)
  set ends {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set d [$inst findITerm D]
    set net [$d getNet]
    set chain {}
    while {$net ne "NULL"} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || !([regexp {^hold[0-9]+$} [$driver getName]] || [string match HB* [[$driver getMaster] getName]])} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain] == 0} {
      continue
    }
    set name [$inst getName]
    set first [lindex $chain end]
    set start_arrival [data_arrival "[$first getName]/A" ff]
    set end_arrival [data_arrival "$name/D" ff]
    lappend ends [list $name [llength $chain] [expr {$end_arrival - $start_arrival}] \
      [pin_slack "$name/D" min {ff shift_ff}]]
  }
  puts "clock trade: [llength $ends] register ends fed by hold-fix chains"

  # leaves of clk_core registers, with their registers
  set leaves [dict create]
  set leaf_of [dict create]
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getName]
    dict lappend leaves $leaf [$inst getName]
    dict set leaf_of [$inst getName] $leaf
  }
  set core_mean [register_mean clk_core ss]

  set results {}
  foreach move {advance delay} {
    set paid 0
    set paid_cells 0
    set tried 0
    foreach entry $ends {
      lassign $entry name cells delay hold
      if {![dict exists $leaf_of $name]} {
        continue
      }
      if {$move eq "advance"} {
        set leaf [dict get $leaf_of $name]
      } else {
        set path [lindex [sta::find_timing_paths -path_delay min -to [get_pins $name/D] -scenes ff \
          -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} {
          continue
        }
        set start [get_full_name [[lindex [$path points] 0] pin]]
        set start_inst [lindex [split $start /] 0]
        if {![dict exists $leaf_of $start_inst]} {
          continue
        }
        set leaf [dict get $leaf_of $start_inst]
      }
      incr tried
      if {![info exists room($move,$leaf)]} {
        set room_here 1e9
        foreach register [dict get $leaves $leaf] {
          if {$move eq "advance"} {
            set room_here [expr {min($room_here, [pin_slack "$register/D" max {ss}] - $setup_keep,
              [pin_slack "$register/QN" min {ff shift_ff}] - $hold_keep)}]
          } else {
            set room_here [expr {min($room_here, [pin_slack "$register/QN" max {ss}] - $setup_keep,
              [pin_slack "$register/D" min {ff shift_ff}] - $hold_keep,
              [pin_slack "$register/SI" min {ff shift_ff}] - $hold_keep)}]
          }
        }
        set arrival [clock_arrival [get_pins "[lindex [dict get $leaves $leaf] 0]/CLK"] clk_core ss]
        set offset [expr {$arrival - $core_mean}]
        if {$move eq "advance"} {
          set room_here [expr {min($room_here, $offset + $window_early)}]
        } else {
          set room_here [expr {min($room_here, $window_late - $offset)}]
        }
        set room($move,$leaf) [expr {max(0.0, $room_here)}]
      }
      if {$hold - $delay + $room($move,$leaf) >= $hold_keep} {
        incr paid
        incr paid_cells $cells
      }
    }
    lappend results $move $tried $paid $paid_cells
  }
  set output [open $out_file w]
  puts $output "# useful skew against hold-fix chains on [file tail $db_file]; margins: setup $setup_keep ps, hold $hold_keep ps"
  foreach {move tried paid cells} $results {
    puts $output [format "%-8s ends judged %5d, ends whose chain could go %5d, cells %5d" $move $tried $paid $cells]
    puts "clock trade: $move: $paid of $tried ends, $cells cells"
  }
  close $output
} on error {message} {
  fail $message
}
