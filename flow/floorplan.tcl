source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
read_layout_lefs
read_libraries
read_verilog $netlist_file
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc snap {value pitch {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# areas from the netlist
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![matches_any [$inst getName] $reset_sync_flops]} {
    set twin_master [[ord::get_db] findMaster $twin]
    set scan_area [expr {$scan_area + [master_area $twin_master] - [master_area $master]}]
  }
}

# outline
# taps are estimated as one every two tap distances of free row length plus
# four row ends a row, since rows beside the macro rows are cut in two
set tap_area [master_area [[ord::get_db] findMaster $tap_master]]
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set needed [expr {$cell_area + $scan_area + $macro_area + $tap_estimate}]
  set core_area [expr {$needed / $target_utilization}]
  set core_height [expr {sqrt($core_area / $core_aspect)}]
  set rows [expr {$core_height / $row_height}]
  set row_length_total [expr {($core_area - $macro_area) / $row_height}]
  set tap_estimate [expr {($row_length_total / (2.0 * $tap_distance) + 4 * $rows) * $tap_area}]
}

set data_master [[ord::get_db] findMaster $data_macro]
set macro_width [um [$data_master getWidth]]
set macro_height [um [$data_master getHeight]]

# rows of data macros
set data_macros {}
set slice_count 0
set bank_count 0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $data_macro} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank[^0-9.]*([0-9]+)} $name -> bank] || ![regexp {slice[^0-9.]*([0-9]+)} $name -> slice]} {
    error "no bank and slice in the name of data macro $name"
  }
  lappend data_macros [list $inst $bank $slice]
  set slice_count [expr {max($slice_count, $slice + 1)}]
  set bank_count [expr {max($bank_count, $bank + 1)}]
}
if {$bank_count > 4} {
  error "$bank_count banks found, the floorplan holds at most 4"
}
set pair_width [expr {2 * $macro_width + $pin_channel}]
set row_length [expr {$slice_count * $pair_width + ($slice_count - 1) * $pair_gap}]
set row_count [expr {$bank_count > 2 ? 2 : 1}]

# A core height of a multiple of eight rows puts a macro flush with the north
# edge on the same M4 track grid as one flush with the south edge. The core
# grows where the area alone would leave the bands or the spine too small for
# the port registers and the slice logic.
set height_step [expr {8 * $row_height}]
set core_height [expr {max($core_height, $row_count * $macro_height + $min_spine_height)}]
set core_height [expr {round($core_height / $height_step) * $height_step}]
set core_width [expr {max($core_area / $core_height, $row_length + 2 * $min_band_width)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set derived_outline [format "%.3f x %.3f" $core_width $core_height]
if {[info exists core_outline]} {
  lassign $core_outline core_width core_height
}
set core_area [expr {$core_width * $core_height}]

puts "floorplan derivation"
puts [format "  standard cells from the netlist %10.1f um2" $cell_area]
puts [format "  scan flops over plain flops     %10.1f um2" $scan_area]
puts [format "  macros (%d)                     %10.1f um2" [llength $macros] $macro_area]
puts [format "  taps, estimated                 %10.1f um2" $tap_estimate]
puts [format "  core at %.0f%%                   %10.1f um2" [expr {100 * $target_utilization}] [expr {$needed / $target_utilization}]]
puts "  core derived $derived_outline um"
puts [format "  core %.3f x %.3f um (%.3f:1), %.1f um2, %.2f%% at the start" $core_width $core_height \
  [expr {$core_width / $core_height}] $core_area [expr {100.0 * $needed / $core_area}]]
puts [format "  macro row %.2f um long, bands %.2f um, spine %.2f um" $row_length \
  [expr {($core_width - $row_length) / 2}] [expr {$core_height - $row_count * $macro_height}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# data macros
# Pair s holds slice s, counted from the west. The even bank is mirrored so
# that both macros of a pair face one pin channel. The clock pin sits at one
# end of the pin edge, so the north row is also mirrored top to bottom, to
# bring its clock pins to the spine as in the south row. Mirrored, its pins
# lie half an M4 pitch off the tracks unless the row stands that much below
# the core edge.
set row_x0 [snap [expr {$core_x0 + ($core_width - $row_length) / 2}] $site_width $core_x0]
set north_y [expr {$core_y1 - $macro_height - $north_row_offset}]
set south_y $core_y0
set channels {}
foreach entry $data_macros {
  lassign $entry inst bank slice
  set pair_x [expr {$row_x0 + $slice * ($pair_width + $pair_gap)}]
  if {$bank % 2 == 0} {
    set x [snap $pair_x $site_width $core_x0]
    set orient [expr {$bank < 2 ? "R180" : "MY"}]
  } else {
    set x [snap [expr {$pair_x + $macro_width + $pin_channel}] $site_width $core_x0]
    set orient [expr {$bank < 2 ? "MX" : "R0"}]
  }
  set y [expr {$bank < 2 ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  if {$bank % 2 == 0} {
    set channel_y [expr {$bank < 2 ? $north_y : $south_y}]
    lappend channels [list [expr {$x + $macro_width}] $channel_y \
      [expr {$x + $macro_width + $pin_channel}] [expr {$channel_y + $macro_height}]]
  }
}

# link and descriptor macros
# facing pairs in one row at the centre of the spine, links before descriptors
set link_macros {}
set desc_macros {}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $link_macro} {
    lappend link_macros [$inst getName]
  } elseif {$master_name eq $desc_macro} {
    lappend desc_macros [$inst getName]
  }
}
proc by_bank {first second} {
  regexp {bank[^0-9.]*([0-9]+)} $first -> first_bank
  regexp {bank[^0-9.]*([0-9]+)} $second -> second_bank
  if {![info exists first_bank] || ![info exists second_bank]} {
    return [string compare -nocase $first $second]
  }
  return [expr {$first_bank - $second_bank}]
}
set link_macros [lsort -command by_bank $link_macros]
set desc_macros [lsort -dictionary $desc_macros]

set centre_macros [concat $link_macros $desc_macros]
set centre_width 0.0
set centre_height 0.0
set index 0
foreach name $centre_macros {
  set master [[$block findInst $name] getMaster]
  set centre_width [expr {$centre_width + [um [$master getWidth]]}]
  if {$index % 2 == 1} {
    set centre_width [expr {$centre_width + $pin_channel}]
  }
  set centre_height [expr {max($centre_height, [um [$master getHeight]])}]
  incr index
}
set pair_count [expr {([llength $centre_macros] + 1) / 2}]
set centre_width [expr {$centre_width + ($pair_count - 1) * $pair_gap}]
set x [snap [expr {($core_x0 + $core_x1 - $centre_width) / 2}] $site_width $core_x0]
set y [expr {($core_y0 + $core_y1 - $centre_height) / 2}]
set index 0
foreach name $centre_macros {
  set width [um [[[$block findInst $name] getMaster] getWidth]]
  set height [um [[[$block findInst $name] getMaster] getHeight]]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    lappend channels [list [expr {$x + $width}] $y [expr {$x + $width + $pin_channel}] [expr {$y + $height}]]
    set x [snap [expr {$x + $width + $pin_channel}] $site_width $core_x0]
  } else {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set x [snap [expr {$x + $width + $pair_gap}] $site_width $core_x0]
  }
  incr index
}

puts "macros"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  puts [format "  %-55s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# pin channels
foreach channel $channels {
  create_blockage -region $channel
}

# pins
# in_ and out_ are spread along the west and east edges in slice order,
# with the control pins between slices 3 and 4
proc edge_order {ports prefix} {
  set slices {}
  set control {}
  foreach port $ports {
    if {[regexp "^${prefix}data\\\[(\[0-9\]+)\\\]$" $port -> bit]} {
      lappend slices [list $port $bit]
    } else {
      lappend control $port
    }
  }
  set slices [lsort -integer -index 1 $slices]
  set half [expr {[llength $slices] / 2}]
  set ordered {}
  foreach entry [lrange $slices 0 [expr {$half - 1}]] {
    lappend ordered [lindex $entry 0]
  }
  set ordered [concat $ordered [lsort -dictionary $control]]
  foreach entry [lrange $slices $half end] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# Tracks of M4 start at 0.012 um with a pitch of 0.048, M6 at 0.016 with
# 0.064, M5 at 0.012 with 0.048 and M7 at 0.016 with 0.064.
set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}

proc place_edge_pins {ports edge low high layers} {
  if {[llength $ports] == 0} {
    return
  }
  set step [expr {($high - $low) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set pitch [dict get $::track_pitch $layer]
    set offset [dict get $::track_offset $layer]
    if {$edge eq "south"} {
      set location [list [snap [expr {$low + ($index + 0.5) * $step}] $pitch $offset] 0]
    } else {
      set x [expr {$edge eq "west" ? 0 : $::die_x1}]
      set location [list $x [snap [expr {$high - ($index + 0.5) * $step}] $pitch $offset]]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set west_ports {}
set east_ports {}
set apb_ports {}
set scan_ports {}
set clock_ports {}
set other_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    in_* {lappend west_ports $name}
    out_* {lappend east_ports $name}
    apb_* - rst_* {lappend apb_ports $name}
    scan_clk {lappend clock_ports $name}
    scan_* {lappend scan_ports $name}
    clk_* - pclk {lappend clock_ports $name}
    default {lappend other_ports $name}
  }
}
if {[llength $other_ports] > 0} {
  error "ports with no edge in the floorplan: $other_ports"
}

set edge_low $pin_edge_clearance
set edge_high [expr {$die_y1 - $pin_edge_clearance}]
place_edge_pins [edge_order $west_ports in_] west $edge_low $edge_high {M4 M6}
place_edge_pins [edge_order $east_ports out_] east $edge_low $edge_high {M4 M6}

# apb and resets under the west band, scan under the east band
set west_band_end [expr {$row_x0 - $macro_halo}]
set east_band_start [expr {$row_x0 + $row_length + $macro_halo}]
place_edge_pins [lsort -dictionary $apb_ports] south [expr {$core_x0 + $pin_edge_clearance}] $west_band_end {M5 M7}
set scan_order {}
foreach port [lsort -dictionary $scan_ports] {
  if {![regexp {\[} $port]} {
    lappend scan_order $port
  }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  foreach end {scan_in scan_out} {
    if {[lsearch -exact $scan_ports "$end\[$chain\]"] >= 0} {
      lappend scan_order "$end\[$chain\]"
    }
  }
}
place_edge_pins $scan_order south $east_band_start [expr {$core_x1 - $pin_edge_clearance}] {M5 M7}

# clocks at the centre of the south edge, 2 um apart
set centre_x [expr {$die_x1 / 2}]
set clock_span [expr {2.0 * [llength $clock_ports]}]
place_edge_pins [lsort $clock_ports] south [expr {$centre_x - $clock_span / 2}] [expr {$centre_x + $clock_span / 2}] {M7 M5}

# taps
# Row pieces under 14 um get no tap, so they are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_tap_row_width

source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl

# utilization
set cell_area 0.0
set tap_area_placed 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_master} {
    set tap_area_placed [expr {$tap_area_placed + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $tap_area_placed + $macro_area) / $core_area}]
puts [format "utilization %.2f%% (cells %.1f, taps %.1f, macros %.1f, core %.1f um2)" \
  [expr {100 * $utilization}] $cell_area $tap_area_placed $macro_area $core_area]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  puts "WARNING: utilization is off its target of [expr {100 * $target_utilization}]%"
}
report_design_area

save_stage 1_floorplan
