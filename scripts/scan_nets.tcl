# usage: SCAN_DEF=build/layout/egress_shaper.def openroad -exit scripts/scan_nets.tcl
# SCAN_SPEF skips the extraction.
# Depth, insertion delay and slew of the scan_en tree and of scan_clk at
# SS in shift mode, on the routed layout.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set def_file [env_or SCAN_DEF $out_dir/$design_name.def]
set spef_file [env_or SCAN_SPEF ""]

proc fail {message} {
  puts "scan nets: ERROR $message"
  flush stdout
  exit 2
}

# latest arrival and slew at a pin; a clock is timed on its rising edge
proc pin_timing {pin edges} {
  set arrival 0.0
  set slew 0.0
  foreach edge $edges {
    set arrival [expr {max($arrival, [get_property $pin arrival_max_$edge])}]
    set slew [expr {max($slew, [get_property $pin slew_max_$edge])}]
  }
  return [list $arrival $slew]
}

# cells from a port to a load, buffers and inverters only
proc depth_of {iterm port_net} {
  set depth 0
  set net [$iterm getNet]
  while {$net ne $port_net} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [set input [$driver findITerm A]] eq "NULL"} {
      return -1
    }
    incr depth
    set net [$input getNet]
  }
  return $depth
}

try {
  if {![file readable $def_file] || ($spef_file ne "" && ![file readable $spef_file])} {
    fail "cannot read $def_file $spef_file"
  }
  read_layout_lefs
  foreach lib $lib_files {
    read_liberty $lib
  }
  read_def $def_file
  set ::clock_tree_built 1
  read_sdc [file join $repo_dir constraints shift.sdc]
  source $platform_dir/setRC.tcl
  # the timer takes the extraction from a SPEF file
  if {$spef_file eq ""} {
    set spef_file [file rootname $def_file]_scan_nets.spef
    extract_wires
    write_spef $spef_file
  }
  read_spef $spef_file

  # scan_en is held by case analysis in both modes, so its tree is timed
  # here from an edge at the port
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock scan_clk [get_ports scan_en]
  report_worst_slack -max -digits 1
  set block [ord::get_db_block]
  foreach port {scan_en scan_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set loads {}
    set depths {}
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set mterm [[$iterm getMTerm] getName]
        if {($port eq "scan_en" && $mterm in {SE}) || ($port eq "scan_clk" && [string match *_mux.u_mux [$inst getName]] && [$iterm getNet] ne "NULL")} {
          set depth [depth_of $iterm $port_net]
          if {$depth >= 0} {
            lappend loads [get_pins "[$inst getName]/$mterm"]
            lappend depths $depth
          }
        }
      }
    }
    if {[llength $loads] == 0} {
      fail "no loads of $port found"
    }
    set latest 0.0
    set earliest 1e9
    set slowest 0.0
    foreach pin $loads {
      lassign [pin_timing $pin [expr {$port eq "scan_clk" ? "rise" : "rise fall"}]] arrival slew
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
      set slowest [expr {max($slowest, $slew)}]
    }
    puts [format "%-8s %6d loads, %d to %d cells deep, insertion %.1f to %.1f ps, slew at most %.1f ps (SS, shift)" \
      $port [llength $loads] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
      $earliest $latest $slowest]
  }
  report_clock_latency -clock scan_clk -digits 1
} on error {message options} {
  puts "scan nets: ERROR $message"
  puts [dict get $options -errorinfo]
  flush stdout
  exit 2
}
flush stdout
exit 0
