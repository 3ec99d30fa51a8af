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

# Row spans of the placed cells, built once, for a cell that grows in place.
proc row_spans {} {
  if {[info exists ::spans]} {
    return $::spans
  }
  set ::spans {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    lappend ::spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
  return $::spans
}

# A cell takes a larger master where its row has room within a few sites,
# so that no other cell moves; the wires of its nets are routed again.
proc upsize_in_place {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    return 0
  }
  set box [$inst getBBox]
  set grow [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
  set site [[$master getSite] getWidth]
  set core [$::block getCoreArea]
  set others {}
  foreach span [row_spans] {
    lassign $span low high bottom top name
    if {$name ne [$inst getName] && $top > [$box yMin] && $bottom < [$box yMax] &&
        $high > [$box xMin] - $grow && $low < [$box xMax] + $grow} {
      lappend others [list $low $high]
    }
  }
  set shifts {}
  for {set step 0} {$step <= 24} {incr step} {
    lappend shifts [expr {-$step * $site}] [expr {$step * $site - $grow}]
  }
  foreach shift [lsort -command {apply {{a b} {expr {abs($a) - abs($b)}}}} [lsort -integer -unique $shifts]] {
    set low [expr {[$box xMin] + $shift}]
    set high [expr {$low + [$master getWidth]}]
    if {$low < [$core xMin] || $high > [$core xMax]} {
      continue
    }
    set clear 1
    foreach span $others {
      if {[lindex $span 1] > $low && [lindex $span 0] < $high} {
        set clear 0
      }
    }
    if {$clear} {
      global_route -start_incremental
      set location [$inst getLocation]
      replace_cell [get_cells [$inst getName]] $master_name
      $inst setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" || $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
          }
        }
      }
      global_route -end_incremental
      detailed_route -output_drc $::drc_report -verbose 0
      extract_for_timing $::extraction_rules $::extraction_options
      unset ::spans
      return 1
    }
  }
  return 0
}

proc faster_flavour {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL faster]} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] $faster
  return 1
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
set sped 0
set grown 0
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
  # A pin still short takes its buffer and then its tap at the faster
  # flavour, and then its buffer and its tap at twice the drive where the
  # row has room.
  # Run P34's clock report read one pin 4.8 ps ahead at FF, which this stage
  # read as 9.7 ps, after the move above had been undone.
  foreach inst [list $buffer $tap] {
    if {[dict get $leads ff] < $lead_low_ff && [faster_flavour $inst]} {
      set leads [sram_leads $pin]
      if {[dict get $leads ss] > $lead_high_ss} {
        slower_flavour $inst
        set leads [sram_leads $pin]
      } else {
        incr sped
      }
    }
  }
  foreach inst [list $buffer $tap] role {buffer tap} {
    if {[dict get $leads ff] < $lead_low_ff && [regexp {^BUFx6f_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
      set start [dict get $leads ff]
      if {[upsize_in_place $inst BUFx12f_ASAP7_75t_$flavour]} {
        set leads [sram_leads $pin]
        incr grown
        puts [format "  %s %s at BUFx12f: lead ff %5.1f ps, was %5.1f" $sram $role [dict get $leads ff] $start]
      } else {
        puts "  $sram $role: no room in its row to grow"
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
puts "sram taps moved up: $moved, cells taken to a faster flavour: $sped, buffers grown: $grown, cells taken to a slower flavour: $slowed"
for {set round 1} {$round <= 3 && [route_violations $drc_report] > 0} {incr round} {
  puts "detailed route after the sram leads, round $round"
  detailed_route -output_drc $drc_report -verbose 1
}
write_db $out_dir/4_3_clock.odb
