source [file join [file dirname [info script]] settings.tcl]

open_routed_stage 4_3_detail

set block [ord::get_db_block]
file mkdir $out_dir/reports
define_process_corner -ext_model_index 0 X
set drc_report $out_dir/reports/4_3_clock_drc.rpt
file copy -force $out_dir/reports/4_3_route_drc.rpt $drc_report

# sram leads on extracted wires
# The tree stage hangs each SRAM clock pin 18 to 36 ps ahead of the register
# mean on global routes, and routing moved some leads by up to 14 ps (run
# P21). Here each lead is measured on extracted wires. A macro short of its
# lead at FF has its tap moved up to the net above the one it hangs on,
# whose driver stands beside the tap. One past its lead at SS has its tap,
# then its buffer, taken to the slower flavour of the same footprint, which
# needs no new wires.
set lead_low_ff 12.0
set lead_high_ss 34.0
extract_for_timing $extraction_rules $extraction_options
set core_mean [dict create]
foreach scene {ss ff} {
  dict set core_mean $scene [register_mean clk_core $scene]
}
puts [format "clk_core register mean on extracted wires: ss %.1f ps, ff %.1f ps" \
  [dict get $core_mean ss] [dict get $core_mean ff]]

proc sram_leads {pin} {
  set leads [dict create]
  foreach scene {ss ff} {
    set arrival [clock_arrival $pin clk_core $scene]
    if {$arrival eq ""} {
      error "no clk_core arrival at [get_full_name $pin]"
    }
    dict set leads $scene [expr {[dict get $::core_mean $scene] - $arrival}]
  }
  return $leads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc reconnect_routed {iterm net} {
  set old [$iterm getNet]
  global_route -start_incremental
  $iterm disconnect
  $iterm connect $net
  foreach changed [list $old $net] {
    set wire [$changed getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::drc_report -verbose 0
  extract_for_timing $::extraction_rules $::extraction_options
}

proc slower_flavour {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L slower]} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] $slower
  return 1
}

set moved 0
set slowed 0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
foreach sram [lsort $srams] {
  set pin [get_pins "$sram/clk"]
  set buffer [net_driver [[[$block findInst $sram] findITerm clk] getNet]]
  set tap [net_driver [[$buffer findITerm A] getNet]]
  set leads [sram_leads $pin]
  set before $leads
  if {[dict get $leads ff] < $lead_low_ff} {
    set host [[$tap findITerm A] getNet]
    set driver [net_driver $host]
    set input [$driver findITerm A]
    if {$input ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      reconnect_routed [$tap findITerm A] [$input getNet]
      set leads [sram_leads $pin]
      if {[dict get $leads ss] > $lead_high_ss + 6.0 || [dict get $leads ff] < [dict get $before ff]} {
        reconnect_routed [$tap findITerm A] $host
        set leads [sram_leads $pin]
      } else {
        incr moved
      }
    }
  }
  foreach inst [list $tap $buffer] {
    if {[dict get $leads ss] > $lead_high_ss && [dict get $leads ff] > $lead_low_ff + 4.0 && [slower_flavour $inst]} {
      set leads [sram_leads $pin]
      incr slowed
    }
  }
  puts [format "%-70s lead ss %5.1f ff %5.1f ps, was %5.1f %5.1f" $sram \
    [dict get $leads ss] [dict get $leads ff] [dict get $before ss] [dict get $before ff]]
}
puts "sram taps moved up: $moved, cells taken to a slower flavour: $slowed"
for {set round 1} {$round <= 3 && [route_violations $drc_report] > 0} {incr round} {
  puts "detailed route after the sram leads, round $round"
  detailed_route -output_drc $drc_report -verbose 1
}
write_db $out_dir/4_3_clock.odb
