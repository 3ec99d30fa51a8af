source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set stage [env_or CLOCK_STAGE 4_3_detail]
set root_port [env_or CLOCK_PORT clk_core]
set table_file [env_or CLOCK_LEVELS $out_dir/clock_levels_$stage.tsv]
set sink_file [file rootname $table_file]_sinks.tsv
set length_file [file rootname $table_file]_lengths.txt
set spef_file [file rootname $table_file].spef
set layers {M1 M2 M3 M4 M5 M6 M7}

proc fail {message} {
  puts "clock levels: ERROR $message"
  flush stdout
  exit 2
}

proc net_span {net} {
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / double($::dbu)}]
}

# arrival of the rising root edge at a pin, midway between early and late
# The timer's pin properties hold the latest arrival over all clocks, so the
# pin must see the root clock alone, which is named after its port. A pin
# past an odd number of inverters sees the rising edge fall.
proc pin_arrival {pin inverted} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne [list $::root_port]} {
    fail "[get_full_name $pin] is clocked by '$clocks', not by $::root_port alone"
  }
  set edge [expr {$inverted ? "fall" : "rise"}]
  set values {}
  foreach side {min max} {
    set value [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "no $::root_port arrival at [get_full_name $pin] ($side $edge: '$value')"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc reported_arrival {pin inverted} {
  sta::redirect_string_begin
  set failed [catch {report_arrival -scene ss -digits 3 $pin} message]
  set text [sta::redirect_string_end]
  set edge [expr {$inverted ? "f" : "r"}]
  if {$failed || ![regexp "\\($::root_port \\^\\) $edge (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising $::root_port arrival at [get_full_name $pin] in: [string trim $text]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc cell_name {master} {
  regsub {_ASAP7_75t_.*$} [$master getName] {} name
  return $name
}

# design at the slow corner
set_thread_count $thread_count
define_corners ss
foreach lib $lib_files {
  read_liberty -corner ss $lib
}
set db_file $out_dir/$stage.odb
if {![file readable $db_file]} {
  fail "cannot read $db_file"
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root
set port [$block findBTerm $root_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no net on port $root_port, so no tree"
}
set root_net [$port getNet]

# tree nets, from every register and macro clock pin up to the root
# Each net keeps its level (cells from the port), the pin by which its
# driver is reached from above, whether a clock gate lies above it, whether
# the root edge arrives inverted, and the head of its branch: the nearest
# clock gate above, or else its own driver.
set tree [dict create [$root_net getName] [list 0 "" 0 0 $root_port]]
set outside [dict create]
proc climb {net} {
  set name [$net getName]
  if {[dict exists $::tree $name]} {
    return 1
  }
  if {[dict exists $::outside $name]} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] == 0} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::outside $name 1
        return 0
      }
    }
    fail "net $name has no driver"
  }
  if {[llength $drivers] > 1} {
    fail "net $name has [llength $drivers] drivers"
  }
  set inst [[lindex $drivers 0] getInst]
  set master [cell_name [$inst getMaster]]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $::root_net} {
      set input $iterm
    }
  }
  if {$input ne ""} {
    dict set ::tree $name [list 1 $input 0 0 [$inst getName]]
    return 1
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    set input [$inst findITerm A]
  } elseif {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
  } else {
    dict set ::outside $name 1
    return 0
  }
  set above [$input getNet]
  if {$above eq "NULL"} {
    fail "input [$inst getName]/[[$input getMTerm] getName] of net $name is not connected"
  }
  if {![climb $above]} {
    dict set ::outside $name 1
    return 0
  }
  lassign [dict get $::tree [$above getName]] level - gated inverted head
  set gate [string match ICG* $master]
  dict set ::tree $name [list [expr {$level + 1}] $input [expr {$gated || $gate}] \
    [expr {[string match *INV* $master] ? !$inverted : $inverted}] [expr {$gated && !$gate ? $head : [$inst getName]}]]
  return 1
}

set starts [all_registers -edge_triggered -clock_pins]
foreach pin $starts {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] ne "NULL"} {
    climb [$iterm getNet]
  }
}
if {[dict size $tree] < 2} {
  fail "no register or macro clock pin hangs on $root_port, so no tree"
}

# parasitics
# A database with drawn clock wires is extracted; one with global routes is
# estimated on them, as the route stage does before its repair.
set routed 0
set guided 0
dict for {name entry} $tree {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$routed > 0} {
  set route_kind detailed
  extract_wires
  write_spef $spef_file
  read_spef $spef_file
} elseif {$guided > 0} {
  set route_kind global
  estimate_parasitics -global_routing
} else {
  fail "$stage has neither drawn wires nor global routes on the $root_port tree"
}
puts "clock levels: $stage, [dict size $tree] nets of the $root_port tree, $routed with drawn wires, $guided with global routes"

# wire length by layer
# The report also prints a line a net, which is dropped.
set net_names [lsort [dict keys $tree]]
sta::redirect_string_begin
report_wire_length -net $net_names -file $length_file -verbose -[expr {$routed > 0 ? "detailed_route" : "global_route"}]
sta::redirect_string_end
set lengths [dict create]
set input [open $length_file]
set header ""
foreach line [split [read $input] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {$header eq ""} {
    set header $line
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != [llength $header] || ![regexp {^(grt|drt):$} [lindex $fields 0]]} {
    fail "unparsed wire length line: $line"
  }
  set name [lindex $fields 1]
  set row [dict create]
  foreach column $header value $fields {
    dict set row $column $value
  }
  dict set lengths $name $row
}
close $input
foreach column [concat total_wl #vias [lmap layer $layers {string cat $layer _wl}]] {
  if {[lsearch -exact $header $column] < 0} {
    fail "no column $column in $length_file"
  }
}

# one line a net
set table [open $table_file w]
puts $table [join [concat {net level kind gated fanout parent driver driver_cell rule span_um length_um vias} \
  [lmap layer $layers {string cat $layer _um}] \
  {input_ps output_ps sink_mean_ps sink_min_ps sink_max_ps stage_mean_ps stage_max_ps sink_slew_max_ps}] "\t"]
set sinks [open $sink_file w]
puts $sinks [join {pin kind net level gated head arrival_ps} "\t"]
set checked 0
set count 0
set kinds [dict create]
set mixed 0
foreach name $net_names {
  set net [$block findNet $name]
  lassign [dict get $tree $name] level input gated inverted head
  if {$input eq ""} {
    set parent -
    set driver $root_port
    set driver_cell port
    set input_arrival [reported_arrival [get_ports $root_port] 0]
    set output_arrival $input_arrival
  } else {
    set parent [[$input getNet] getName]
    set inst [$input getInst]
    set driver [$inst getName]
    set driver_cell [cell_name [$inst getMaster]]
    set above_inverted [lindex [dict get $tree [[$input getNet] getName]] 3]
    set input_arrival [pin_arrival [sta::db_to_sta_pin $input] $above_inverted]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
        set output $iterm
      }
    }
    set output_arrival [pin_arrival [sta::db_to_sta_pin $output] $inverted]
  }

  # loads
  set arrivals {}
  set slew 0.0
  set load_kinds [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    set pin [sta::db_to_sta_pin $iterm]
    set load_net ""
    foreach term [$load getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [dict exists $tree [[$term getNet] getName]]} {
        set load_net [$term getNet]
      }
    }
    if {[$master isBlock]} {
      set load_kind sram
    } elseif {[string match ICG* [$master getName]]} {
      set load_kind gate
    } elseif {$load_net ne ""} {
      set load_kind buffer
    } elseif {[get_property $pin is_register_clock]} {
      set load_kind register
    } else {
      set load_kind other
    }
    dict set load_kinds $load_kind 1
    set arrival [pin_arrival $pin $inverted]
    if {$count % 200 == 0} {
      set reported [reported_arrival $pin $inverted]
      if {abs($reported - $arrival) > 0.01} {
        fail "arrival at [get_full_name $pin] is $arrival by property and $reported by report"
      }
      incr checked
    }
    incr count
    lappend arrivals $arrival
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    if {$load_kind in {register sram}} {
      puts $sinks [join [list [get_full_name $pin] $load_kind $name $level $gated $head [format %.3f $arrival]] "\t"]
    }
  }
  if {[llength $arrivals] == 0} {
    fail "net $name of the tree has no load"
  }

  if {[dict exists $load_kinds sram]} {
    set kind sram
  } elseif {[dict exists $load_kinds register]} {
    set kind [expr {$gated ? "gated_leaf" : "ungated_leaf"}]
  } elseif {[dict exists $load_kinds gate]} {
    set kind gate_input
  } else {
    set kind [expr {$gated ? "gated_trunk" : "trunk"}]
  }
  if {[dict size $load_kinds] > 1} {
    incr mixed
  }
  dict incr kinds $kind

  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  if {![dict exists $lengths $name]} {
    fail "no $route_kind wire length for net $name"
  }
  set length [dict get $lengths $name]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set row [list $name $level $kind $gated [llength $arrivals] $parent $driver $driver_cell $rule \
    [format %.2f [net_span $net]] [dict get $length total_wl] [dict get $length #vias]]
  foreach layer $layers {
    lappend row [dict get $length ${layer}_wl]
  }
  foreach value [list $input_arrival $output_arrival $mean $earliest $latest \
      [expr {$mean - $input_arrival}] [expr {$latest - $input_arrival}] $slew] {
    lappend row [format %.3f $value]
  }
  puts $table [join $row "\t"]
}
close $table
close $sinks
puts "clock levels: [llength $net_names] nets, $count loads ($checked checked against report_arrival), $mixed nets with loads of more than one kind"
dict for {kind number} $kinds {
  puts [format "  %-14s %5d nets" $kind $number]
}
puts "clock levels: wrote $table_file and $sink_file"
flush stdout
exit 0
