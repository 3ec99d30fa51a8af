# usage: CLOCK_DEF=build/layout/egress_shaper.def openroad -exit scripts/clock_report.tcl

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# limits of the specification, section Clock trees
set insertion_limit 380.0
set skew_limit 60.0
set tree_difference_limit 20.0
set window_early 35.0
set window_late 25.0
set sram_lead_min 5.0
set sram_lead_max 35.0
set port_window 20.0

set clocks {clk_core clk_mac pclk}
set corners {ss tt ff}
set def_file [env_or CLOCK_DEF $out_dir/$design_name.def]

# Output is flushed before every exit, which would otherwise drop it when
# it goes to a file.
proc fail {message} {
  puts "clock report: ERROR $message"
  flush stdout
  exit 2
}

# arrival of the rising clock edge, midway between early and late
proc clock_arrival {pin clock corner} {
  sta::redirect_string_begin
  set failed [catch {report_arrival -scene $corner -digits 3 $pin} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "report_arrival: $message"
  }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising $clock arrival at [get_full_name $pin] in: [string trim $text]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_block {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

# misses against the limits
set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "  MISS $text"
}

# A crash or an unread report ends the run with exit code 2.
try {
  # design and corners
  foreach file [concat [list $tech_lef $def_file $sdc_file] $cell_lefs] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  read_layout_lefs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $lib_files {
      set file [string map [list _SS_ _[string toupper $corner]_] $lib]
      if {![file readable $file]} {
        fail "cannot read $file"
      }
      read_liberty -corner $corner $file
    }
  }
  read_def $def_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl

  # parasitics
  # A routed layout is extracted, a placed one is estimated. The timer takes
  # the extraction from a SPEF file.
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set spef_file [file rootname $def_file]_clock_report.spef
    extract_wires
    write_spef $spef_file
    read_spef $spef_file
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  puts "clock report on $def_file ([expr {$routed ? {extracted} : {estimated from placement}}])"

  # sinks
  # Registers and macro clock pins are sinks. Clock gates are part of the tree.
  set sinks [dict create]
  foreach clock $clocks {
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      if {[is_block $cell]} {
        lappend macros $pin
      } else {
        lappend registers $pin
      }
    }
    if {[llength $registers] == 0} {
      fail "$clock has no registers"
    }
    dict set sinks $clock registers $registers
    dict set sinks $clock macros $macros
  }

  # port registers
  # registers that capture from an input port or launch to an output port
  set port_registers [dict create]
  foreach clock $clocks {
    dict set port_registers $clock {}
  }
  foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
    foreach path [find_timing_paths -path_delay max -$direction $ports -group_path_count 100000 -endpoint_path_count 1] {
      if {$direction eq "from"} {
        set pin [get_property $path endpoint]
        set clock [get_property $path endpoint_clock]
      } else {
        set pin [get_property $path startpoint]
        set clock [get_property $path startpoint_clock]
      }
      if {$clock in {"" NULL} || [get_name $clock] ni $clocks || [get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[is_block $cell] || [llength [get_pins -of_objects $cell -filter "is_register_clock"]] != 1} {
        continue
      }
      dict lappend port_registers [get_name $clock] [get_full_name $cell]
    }
  }


  set means [dict create]
  foreach corner $corners {
    puts "corner $corner"
    foreach clock $clocks {
      set arrivals [dict create]
      foreach pin [dict get $sinks $clock registers] {
        dict set arrivals [get_full_name $pin] [clock_arrival $pin $clock $corner]
      }
      set values [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set means $corner $clock $mean
      set macro_arrivals [dict create]
      foreach pin [dict get $sinks $clock macros] {
        dict set macro_arrivals [get_full_name $pin] [clock_arrival $pin $clock $corner]
      }
      set all [concat $values [dict values $macro_arrivals]]
      set earliest [tcl::mathfunc::min {*}$all]
      set latest [tcl::mathfunc::max {*}$all]
      set skew [expr {$latest - $earliest}]
      puts [format "  %-8s %5d registers, %2d macros: mean %6.1f, earliest %6.1f, latest %6.1f, skew %5.1f ps" \
        $clock [llength $values] [dict size $macro_arrivals] $mean $earliest $latest $skew]

      if {$latest > $insertion_limit} {
        miss [format "%s %s insertion %.1f ps over %.0f" $clock $corner $latest $insertion_limit]
      }
      if {$skew > $skew_limit} {
        miss [format "%s %s skew %.1f ps over %.0f" $clock $corner $skew $skew_limit]
      }

      # window around the clk_core mean
      set outside 0
      set worst_early 0.0
      set worst_late 0.0
      dict for {pin arrival} $arrivals {
        set offset [expr {$arrival - $mean}]
        set worst_early [expr {min($worst_early, $offset)}]
        set worst_late [expr {max($worst_late, $offset)}]
        if {$offset < -$window_early || $offset > $window_late} {
          incr outside
        }
      }
      puts [format "           registers from %+.1f to %+.1f ps of the mean" $worst_early $worst_late]
      if {$clock eq "clk_core" && $outside > 0} {
        miss [format "%s %s %d registers outside %.0f ps before to %.0f ps after the mean" \
          $clock $corner $outside $window_early $window_late]
      }

      # macro clock pins ahead of the mean
      if {[dict size $macro_arrivals] > 0} {
        set leads {}
        dict for {pin arrival} $macro_arrivals {
          set lead [expr {$mean - $arrival}]
          lappend leads $lead
          if {$lead < $sram_lead_min || $lead > $sram_lead_max} {
            miss [format "%s %s macro clock pin %s %.1f ps ahead of the mean, not %.0f to %.0f" \
              $clock $corner $pin $lead $sram_lead_min $sram_lead_max]
          }
        }
        puts [format "           macro clock pins %.1f to %.1f ps ahead of the mean" \
          [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
      }

      # port registers
      set names [lsort -unique [dict get $port_registers $clock]]
      if {[llength $names] > 0} {
        set offsets {}
        foreach name $names {
          set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
          set arrival [clock_arrival $pin $clock $corner]
          lappend offsets [expr {$arrival - $mean}]
        }
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        puts [format "           %d port registers from %+.1f to %+.1f ps of the mean" [llength $names] $low $high]
        if {$low < -$port_window || $high > $port_window} {
          miss [format "%s %s port registers from %+.1f to %+.1f ps of the mean, over %.0f" \
            $clock $corner $low $high $port_window]
        }
      }
    }
    # pclk is asynchronous, but scan_clk drives all three trees in shift
    foreach clock {clk_mac pclk} {
      set difference [expr {abs([dict get $means $corner clk_core] - [dict get $means $corner $clock])}]
      puts [format "  clk_core and %s means %.1f ps apart" $clock $difference]
      if {$difference > $tree_difference_limit} {
        miss [format "%s clk_core and %s means %.1f ps apart, over %.0f" $corner $clock $difference $tree_difference_limit]
      }
    }
  }
} on error {message options} {
  puts "clock report: ERROR $message"
  puts [dict get $options -errorinfo]
  flush stdout
  exit 2
}

if {[llength $misses] > 0} {
  puts "clock report: FAIL, [llength $misses] misses"
  flush stdout
  exit 1
}
puts "clock report: PASS"
flush stdout
exit 0
