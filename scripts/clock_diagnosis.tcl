# usage: CLOCK_DEF=build/layout/egress_shaper.def DIAGNOSIS=out.tsv openroad -exit scripts/clock_diagnosis.tcl
# One line a clk_core sink: where it hangs in the tree and when its edge
# arrives at each corner. CLOCK_SPEF skips the extraction.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set corners {ss tt ff}
set def_file [env_or CLOCK_DEF $out_dir/$design_name.def]
set spef_file [env_or CLOCK_SPEF ""]
set table_file [env_or DIAGNOSIS $out_dir/clock_diagnosis.tsv]

proc fail {message} {
  puts "clock diagnosis: ERROR $message"
  flush stdout
  exit 2
}

proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  set failed [catch {report_arrival -scene $corner -digits 3 $pin} message]
  set text [sta::redirect_string_end]
  if {$failed || ![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clk_core arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# half perimeter of a net's pins
proc net_span {net} {
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / double($::dbu)}]
}

try {
  read_layout_lefs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $lib_files {
      read_liberty -corner $corner [string map [list _SS_ _[string toupper $corner]_] $lib]
    }
  }
  read_def $def_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  if {$spef_file eq ""} {
    set spef_file [file rootname $table_file].spef
    extract_wires
    write_spef $spef_file
  }
  read_spef $spef_file

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # the clock mux's output, past the port buffer if there is one
  set root [lindex [[[$block findBTerm clk_core] getNet] getITerms] 0]
  if {[string match BUF* [[[$root getInst] getMaster] getName]]} {
    set root [lindex [[[[$root getInst] findITerm Y] getNet] getITerms] 0]
    foreach iterm [[[[$root getInst] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set root $iterm
      }
    }
  }
  foreach iterm [[$root getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_net [$iterm getNet]
    }
  }

  # walk up from a clock pin to the root: cells passed, the first clock
  # gate, the sram buffer if any
  proc tree_path {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne $::root_net} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq ""} {
        fail "[$net getName] has no driver below the root"
      }
      lappend cells $driver
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      set net [$input getNet]
    }
    return $cells
  }

  set table [open $table_file w]
  puts $table [join {sink kind x y depth gate gate_kind gate_depth leaf_net leaf_driver leaf_fanout
    leaf_span_um parent_net parent_span_um ss tt ff} "\t"]
  set count 0
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      continue
    }
    set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set cells [tree_path $iterm]
    set gate "-"
    set gate_kind none
    set gate_depth 0
    set index 0
    foreach tree_cell $cells {
      incr index
      if {[string match ICG* [[$tree_cell getMaster] getName]]} {
        set gate [$tree_cell getName]
        set gate_kind [expr {[string match *_copy* $gate] ? "copy" : "original"}]
        set gate_depth [expr {[llength $cells] - $index + 1}]
        break
      }
    }
    set leaf_net [$iterm getNet]
    set leaf_driver [lindex $cells 0]
    set parent_net [[$leaf_driver findITerm [expr {[$leaf_driver findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet]
    set fanout 0
    foreach term [$leaf_net getITerms] {
      if {[$term isInputSignal]} {
        incr fanout
      }
    }
    lassign [$inst getLocation] x y
    set row [list [get_full_name $pin] $kind [format %.1f [expr {$x / double($dbu)}]] \
      [format %.1f [expr {$y / double($dbu)}]] [llength $cells] $gate $gate_kind $gate_depth \
      [$leaf_net getName] [[$leaf_driver getMaster] getName] $fanout \
      [format %.1f [net_span $leaf_net]] [$parent_net getName] [format %.1f [net_span $parent_net]]]
    foreach corner $corners {
      lappend row [format %.2f [clock_arrival $pin $corner]]
    }
    puts $table [join $row "\t"]
    incr count
  }
  close $table
  puts "clock diagnosis: $count sinks in $table_file"
} on error {message options} {
  puts "clock diagnosis: ERROR $message"
  puts [dict get $options -errorinfo]
  flush stdout
  exit 2
}
flush stdout
exit 0
