source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $repo_dir/tools/eco_steps.tcl

set eco_cells_file [env_or ECO_CELLS $out_dir/lost_count_cells.tcl]
set released_chain_file [env_or RELEASED_CHAINS $out_dir/released_chains.txt]
source $eco_cells_file

open_routed_stage 5_released
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
file mkdir $out_dir/reports

# released cells
# Fill comes out and is laid again at the end. Every other released cell is
# locked where it stands and kept from resizing, so that only the change's
# cells and the repair's new cells are placed.
remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
}
puts "released cells without fill: [dict size $released]"

proc bare {name} {
  string map {\\ {}} $name
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# registers of the released design by name, without the suffix that
# synthesis gave them
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\$_[A-Z0-9_]+_$} [bare [$inst getName]] -> base]} {
    dict set registers $base $inst
  }
}

proc register {base} {
  if {![dict exists $::registers $base]} {
    error "no register $base in the released design"
  }
  return [dict get $::registers $base]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc inst_xy {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# nets reached from a net through buffers and delay cells, each with the
# place of its driver
proc buffered_nets {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend found [list $net {*}[inst_xy [$iterm getInst]]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [pin_net $inst Y]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# boundary
# Register outputs come from the scan flops' QN pins. The response
# registers' D pins take the change's logic, which reads their released
# next state.
set fixed_nets [dict create]
set anchors [dict create]
set output_pins [dict create]
set register_outputs {
  count_valid_n       u_front.u_admission.count_valid
  count_kind_n[0]     u_front.u_admission.count_kind[0]
  count_kind_n[1]     u_front.u_admission.count_kind[1]
  link_error_n        u_buffer.u_read_engine.link_error
  ef_push_n           u_buffer.u_read_engine.ef_push
  egress_sop_n        u_buffer.u_read_engine.egress_sop
  issue_push_n        u_buffer.u_read_engine.issue_push
  issue_sop_n         u_buffer.u_read_engine.issue_sop
  sram_push_n         u_buffer.u_read_engine.sram_push
  sram_sop_n          u_buffer.u_read_engine.sram_sop
  slice_push_n        u_buffer.u_read_engine.slice_push
  slice_sop_n         u_buffer.u_read_engine.slice_sop
  snap_take_n         u_snapshot_sync.snap_take
  snap_clear_n        u_snapshot_sync.snap_clear
  core_ready_n        u_apb_regs.core_ready
  request_toggle_n    u_snapshot_sync.request_toggle
  acknowledge_sync_n  u_snapshot_sync.u_acknowledge_sync.sync_stage2
}
foreach {port base} $register_outputs {
  set inst [register $base]
  dict set fixed_nets $port [pin_net $inst QN]
  dict set anchors $port [inst_xy $inst]
}
set response_registers {response_ready u_apb_regs.response_ready response_error u_apb_regs.response_error}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend response_registers "response_data\[$bit\]" "u_apb_regs.response_data\[$bit\]"
}
foreach {port base} $response_registers {
  set inst [register $base]
  regsub {(\[[0-9]+\])?$} $port {_next&} next_port
  regsub {(\[[0-9]+\])?$} $port {_d&} d_port
  dict set fixed_nets $next_port [pin_net $inst D]
  dict set anchors $next_port [inst_xy $inst]
  dict set anchors $d_port [inst_xy $inst]
  dict set output_pins $d_port [$inst findITerm D]
}

set reset_outputs {
  core_rst_n      u_core_reset_sync.u_bypass
  core_rst_seen_n u_core_reset_capture.u_bypass
}
foreach {port inst} $reset_outputs {
  dict set fixed_nets $port [pin_net [$block findInst $inst] Y]
}

# nets spread by buffer trees, from which each pin takes the nearest
set trees [dict create]
foreach port {scan_en apb_pwrite} {
  dict set trees $port [buffered_nets [[$block findBTerm $port] getNet]]
}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set trees "apb_paddr\[$bit\]" [buffered_nets [[$block findBTerm "apb_paddr\[$bit\]"] getNet]]
}

dict for {port nets} $trees {
  puts "tree of $port: [llength $nets] nets"
}
foreach entry $eco_ports {
  lassign $entry port direction
  if {$port ne "clk" && ![dict exists $fixed_nets $port] && ![dict exists $trees $port] && ![dict exists $output_pins $port]} {
    error "port $port of the change's logic has no net in the released design"
  }
}

# cells
# The change's registers take the names that synthesis of the patched
# design gives them, and every flop its scan twin.
set hierarchy u_front.u_counters.
set eco_insts {}
set cell_pins [dict create]
foreach entry $eco_cells {
  lassign $entry name master pins
  if {[string match u_lost_count.* $name]} {
    set inst_name [escaped $hierarchy$name]
  } else {
    set inst_name lost_count_[string trim $name _]
  }
  if {[scan_twin $master] ne ""} {
    set master [scan_twin $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  if {$inst eq "NULL"} {
    error "cell $inst_name ($master) not created"
  }
  lappend eco_insts $inst
  dict set cell_pins $inst $pins
}
puts "cells of the change: [llength $eco_insts]"

# places
# Each cell starts at the mean of the registers it reads or feeds and of
# its neighbours in the change, found over a few sweeps, and is then
# legalized into free sites with every released cell locked.
set anchor_points {}
dict for {port point} $anchors {
  lappend anchor_points $point
}
set start_x [expr {[tcl::mathop::+ {*}[lmap point $anchor_points {lindex $point 0}]] / [llength $anchor_points]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $anchor_points {lindex $point 1}]] / [llength $anchor_points]}]
set places [dict create]
set net_cells [dict create]
foreach inst $eco_insts {
  dict set places $inst [list $start_x $start_y]
  foreach {pin net} [dict get $cell_pins $inst] {
    if {$net ne "clk" && ![dict exists $trees $net]} {
      dict lappend net_cells $net $inst
    }
  }
}
for {set sweep 0} {$sweep < 40} {incr sweep} {
  foreach inst $eco_insts {
    set points {}
    foreach {pin net} [dict get $cell_pins $inst] {
      if {[dict exists $anchors $net]} {
        lappend points [dict get $anchors $net]
      }
      if {[dict exists $net_cells $net]} {
        foreach other [dict get $net_cells $net] {
          if {$other ne $inst} {
            lappend points [dict get $places $other]
          }
        }
      }
    }
    if {[llength $points] > 0} {
      dict set places $inst [list \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
  }
}
foreach inst $eco_insts {
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Each released register that the change reads, and the clk_core reset
# synchronizers' outputs, drive it through a buffer of their own beside
# them, so that the released net takes one pin and no long wire. Without
# them the change's wires slowed the read engine's registers, and a
# released path to a clock-gate enable missed setup by 29 ps, and the
# change's 90 reset pins on the reset synchronizer's own net slowed the
# clk_mac paths from reset by 30 ps; the repair could mend neither with the
# released cells held at their size.
set taps {}
set tapped [dict create]
foreach {port base} $register_outputs {
  dict set tapped $port [list [register $base] BUFx4_ASAP7_75t_L]
}
foreach {port inst} $reset_outputs {
  dict set tapped $port [list [$block findInst $inst] BUFx6f_ASAP7_75t_L]
}
dict for {port entry} $tapped {
  lassign $entry register master
  set tap [odb::dbInst_create $block [$db findMaster $master] lost_count_tap_[string map {[ _ ] {}} $port]]
  set net [odb::dbNet_create $block [$tap getName]_net]
  [$tap findITerm A] connect [dict get $fixed_nets $port]
  [$tap findITerm Y] connect $net
  dict set fixed_nets $port $net
  lassign [$register getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  lappend taps $tap
}

proc lock_released {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::released [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_released {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::released [$inst getName]]} {
      $inst setPlacementStatus [dict get $::released [$inst getName]]
    }
  }
}

# Each new cell keeps two free sites on either side while it is legalized,
# so that the change's pins do not crowd the routed wires around them.
set_placement_padding -instances [get_cells [lmap inst [concat $eco_insts $taps] {bare [$inst getName]}]] -left 2 -right 2
lock_released
detailed_placement
unlock_released
set_placement_padding -instances [get_cells [lmap inst [concat $eco_insts $taps] {bare [$inst getName]}]] -left 0 -right 0
set moved 0
foreach inst $eco_insts {
  lassign [dict get $places $inst] x y
  lassign [inst_xy $inst] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "cells of the change legalized, at most %.1f um from their aim" $moved]

# connections
global_route -start_incremental
set tree_loads [dict create]
set tree_load_limit 6
proc nearest_tree_net {port inst} {
  lassign [inst_xy $inst] x y
  set best ""
  set best_distance 1e9
  foreach entry [dict get $::trees $port] {
    lassign $entry net net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    set name [$net getName]
    if {$distance < $best_distance && (![dict exists $::tree_loads $name] || [dict get $::tree_loads $name] < $::tree_load_limit)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set ::tree_load_limit [expr {$::tree_load_limit + 2}]
    return [nearest_tree_net $port $inst]
  }
  dict incr ::tree_loads [$best getName]
  return $best
}

set created_nets [dict create]
proc change_net {name} {
  if {![dict exists $::created_nets $name]} {
    set net [odb::dbNet_create $::block lost_count_[string trim $name _]]
    if {$net eq "NULL"} {
      error "net for $name not created"
    }
    dict set ::created_nets $name $net
  }
  return [dict get $::created_nets $name]
}

set clock_gates {}
set flops {}
foreach inst $eco_insts {
  foreach {pin port} [dict get $cell_pins $inst] {
    set iterm [$inst findITerm $pin]
    if {$port eq "clk"} {
      lappend clock_gates $inst
      continue
    }
    if {[dict exists $fixed_nets $port]} {
      $iterm connect [dict get $fixed_nets $port]
    } elseif {[dict exists $trees $port]} {
      $iterm connect [nearest_tree_net $port $inst]
    } elseif {[dict exists $output_pins $port]} {
      set net [change_net $port]
      $iterm connect $net
      set register_pin [dict get $output_pins $port]
      $register_pin disconnect
      $register_pin connect $net
    } else {
      $iterm connect [change_net $port]
    }
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    [$inst findITerm SE] connect [nearest_tree_net scan_en $inst]
  }
}
puts "nets of the change: [dict size $created_nets], flops [llength $flops], clock gates [llength $clock_gates]"

# scan
# The new flops join the clk_core chain hop whose far flop lies nearest
# to them, in a chain with room for them, ordered from that hop's near end.
set chains [dict create]
set chain_file_in [open $released_chain_file]
set chain_header [gets $chain_file_in]
while {[gets $chain_file_in line] >= 0} {
  if {[llength $line] != 4} {
    error "chain list line not read: $line"
  }
  lassign $line chain position domain name
  dict lappend chains $chain [list $position $domain $name]
}
close $chain_file_in
set flop_x [expr {[tcl::mathop::+ {*}[lmap inst $flops {lindex [inst_xy $inst] 0}]] / [llength $flops]}]
set flop_y [expr {[tcl::mathop::+ {*}[lmap inst $flops {lindex [inst_xy $inst] 1}]] / [llength $flops]}]
set best_hop ""
set best_distance 1e9
dict for {chain members} $chains {
  if {[llength $members] + [llength $flops] > $scan_chain_limit} {
    continue
  }
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [lindex $members [expr {$index - 1}]] - near_domain near_name
    lassign [lindex $members $index] - far_domain far_name
    if {$near_domain ne "clk_core" || $far_domain ne "clk_core"} {
      continue
    }
    set far [$block findInst $far_name]
    if {$far eq "NULL"} {
      error "chain member $far_name is not in the design"
    }
    lassign [inst_xy $far] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_hop [list $chain $index $far]
    }
  }
}
if {$best_hop eq ""} {
  error "no clk_core chain has room for [llength $flops] flops"
}
lassign $best_hop chain index far
set near [$block findInst [lindex [lindex [dict get $chains $chain] [expr {$index - 1}]] 2]]
set order {}
set left $flops
lassign [inst_xy $near] x y
while {[llength $left] > 0} {
  set best ""
  set best_distance 1e9
  foreach inst $left {
    lassign [inst_xy $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  lassign [inst_xy $best] x y
}
set far_input [$far findITerm SI]
set scan_net [$far_input getNet]
foreach inst $order {
  [$inst findITerm SI] connect $scan_net
  set scan_net [pin_net $inst QN]
}
$far_input disconnect
$far_input connect $scan_net
set members [dict get $chains $chain]
set inserted [lmap inst $order {list 0 clk_core [$inst getName]}]
dict set chains $chain [concat [lrange $members 0 [expr {$index - 1}]] $inserted [lrange $members $index end]]
set chain_out [open $chain_file w]
puts $chain_out $chain_header
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach member [dict get $chains $chain] {
    lassign $member - domain name
    puts $chain_out "$chain $position $domain $name"
    incr position
  }
}
close $chain_out
puts "scan: [llength $order] flops into chain $chain ahead of [$far getName], [llength [dict get $chains $chain]] flops"

# every input of the change's cells and taps has one driver
foreach inst [concat $eco_insts $taps] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set drivers 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        incr drivers
      }
    }
    foreach port [[$iterm getNet] getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        incr drivers
      }
    }
    if {$drivers != 1} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on [[$iterm getNet] getName] with $drivers drivers"
    }
  }
}

# clock gates
# Each gate is built as the counters' own gates are: an ICGx2 whose output
# drives one SLVT buffer, and the buffer the flops. It takes its clock from
# a tap buffer beside the driver of its host net, so that the host net takes
# one pin and no wire: a host net that drove the gate's own wire moved the
# registers below it 3 ps later at SS, and 23 of them, 1.8 ps inside the
# register window in release 1.2, left it. The gate hangs on the clk_core
# tree net, clear of the SRAM clock pins, whose driver's arrival plus the
# gate's and buffer's delay puts its flops nearest the clk_core mean, with a
# little weight on distance. Only nets that drive tree buffers alone are
# taken, one gate a net: a leaf net of release 1.2's tree that took all four
# gates came out 6 ps later at SS, and the 32 registers of another gate on
# it left the register window. The buffer is sized up until its output edge is
# as sharp as the tree's, and the flops must land inside the register window
# at SS and FF, tighter than the specification's so that they stay between
# the tree's earliest and latest registers.
set clock_root [pin_net [$block findInst u_clk_core_mux.u_mux] Y]
set clock_nets [buffered_nets $clock_root]
set gate_buffers [dict create]
set gate_taps [dict create]
foreach gate $clock_gates {
  $gate swapMaster [$db findMaster ICGx2_ASAP7_75t_L]
  set output [$gate findITerm GCLK]
  set gated [$output getNet]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] "[$gate getName]_buffer"]
  set net [odb::dbNet_create $block "[$gated getName]_gate"]
  $output disconnect
  $output connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $gated
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set gate_buffers $gate $buffer
  set tap [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] "[$gate getName]_tap"]
  set net [odb::dbNet_create $block "[$gated getName]_tap"]
  [$tap findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  dict set gate_taps $gate $tap
}
global_route -end_incremental
global_route -start_incremental
lock_released
detailed_placement
unlock_released
global_route -end_incremental
estimate_parasitics -global_routing
set window_early 20.0
set window_late 15.0
set clock_slew_limit 35.0
set buffer_sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set core_mean [dict create]
foreach scene {ss ff} {
  dict set core_mean $scene [register_mean clk_core $scene]
  puts [format "clk_core mean arrival at %s: %.1f ps" $scene [dict get $core_mean $scene]]
}
set net_arrivals {}
foreach entry $clock_nets {
  lassign $entry net x y
  set macro_load 0
  foreach below [buffered_nets $net] {
    foreach iterm [[lindex $below 0] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro_load 1
      }
    }
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  if {$macro_load || !$trunk} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set arrival [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] clk_core ss]
      if {$arrival ne ""} {
        lappend net_arrivals [list $net $arrival $x $y]
      }
    }
  }
}
puts "clk_core tree nets with an arrival: [llength $net_arrivals]"

proc gate_offsets {gate} {
  set offsets {}
  set buffer [dict get $::gate_buffers $gate]
  foreach scene {ss ff} {
    set total 0.0
    set count 0
    foreach iterm [[pin_net $buffer Y] getITerms] {
      if {[$iterm isInputSignal]} {
        set arrival [clock_arrival [get_pins "[[$iterm getInst] getName]/CLK"] clk_core $scene]
        if {$arrival ne ""} {
          set total [expr {$total + $arrival}]
          incr count
        }
      }
    }
    if {$count == 0} {
      error "no arrival at the flops of [$gate getName]"
    }
    lappend offsets [expr {$total / $count - [dict get $::core_mean $scene]}]
  }
  return $offsets
}

proc hang_gate {gate net} {
  global_route -start_incremental
  set tap [dict get $::gate_taps $gate]
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      $tap setLocation $x $y
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  set buffer [dict get $::gate_buffers $gate]
  set output [get_pins "[$buffer getName]/Y"]
  set index [lsearch -exact $::buffer_sizes [lindex [split [[$buffer getMaster] getName] _] 0]]
  while {[get_property $output slew_max] > $::clock_slew_limit && $index < [llength $::buffer_sizes] - 1} {
    incr index
    replace_cell [get_cells [$buffer getName]] [lindex $::buffer_sizes $index]_ASAP7_75t_SL
  }
}

set hosts [dict create]
foreach gate $clock_gates {
  lassign [inst_xy $gate] x y
  set tried {}
  set hung ""
  set gate_delay 80.0
  for {set try 0} {$try < 8 && $hung eq ""} {incr try} {
    set choice ""
    set choice_cost 1e9
    foreach entry $net_arrivals {
      lassign $entry net arrival net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      set cost [expr {abs($arrival + $gate_delay - [dict get $core_mean ss]) + 0.05 * $distance}]
      if {$distance < 80.0 && [$net getName] ni $tried && ![dict exists $hosts [$net getName]] && $cost < $choice_cost} {
        set choice $entry
        set choice_cost $cost
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice net arrival
    lappend tried [$net getName]
    hang_gate $gate $net
    lassign [gate_offsets $gate] ss_offset ff_offset
    set gate_delay [expr {$ss_offset + [dict get $core_mean ss] - $arrival}]
    puts [format "  %s (%s) on %s, driver at %.1f ps: %+.1f ps at SS, %+.1f ps at FF from the mean" \
      [$gate getName] [[[dict get $gate_buffers $gate] getMaster] getName] [$net getName] $arrival $ss_offset $ff_offset]
    if {min($ss_offset, $ff_offset) >= -$window_early && max($ss_offset, $ff_offset) <= $window_late} {
      set hung $net
    }
  }
  if {$hung eq ""} {
    error "no clk_core tree net within reach puts [$gate getName]'s flops inside the register window"
  }
  dict set hosts [$hung getName] $gate
}

# gates that grew are placed legally again
global_route -start_incremental
lock_released
detailed_placement
unlock_released
global_route -end_incremental

# routing and repair
# The change's nets are routed, then setup, hold and limits are repaired on
# extracted wires with the flow's margins, each round routed and extracted
# again. The repair takes the HB delay cells alone, for hold and setup
# both: the released flow's setup repair on global routes mended the hold
# ends that it broke with buffers, 81 of them, since buffers were barred
# only for the hold repair after it. The released cells are held where they
# stand and at their size.
proc hold_released {held} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::released [$inst getName]]} {
      $inst setDoNotTouch $held
    }
  }
}

set routed_setup_margin 5
hold_released 1
lock_released
detailed_route -output_drc $out_dir/reports/eco_route_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [route_violations $out_dir/reports/eco_route_drc.rpt] > 0} {incr round} {
  detailed_route -output_drc $out_dir/reports/eco_route_drc.rpt -verbose 1
}
extract_wires
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
set_mode func
hold_cells_only
repair_change_timing $routed_setup_margin $routed_hold_margin \
  [list -ext_model_file $extraction_rules {*}$extraction_options] \
  [list -output_drc $out_dir/reports/eco_route_drc.rpt]
hold_cells_back
for {set round 1} {$round <= 3 && [route_violations $out_dir/reports/eco_route_drc.rpt] > 0} {incr round} {
  detailed_route -output_drc $out_dir/reports/eco_route_drc.rpt -verbose 1
}
unlock_released
hold_released 0
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    incr added
  }
}
puts "cells added to the released design: $added"
write_db $out_dir/5_eco.odb

# fill and outputs, as the released layout's
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $out_dir/reports/5_antenna.rpt
detailed_route -check_only -output_drc $out_dir/reports/5_route_drc_final.rpt
write_db $out_dir/5_final.odb
write_def $out_dir/$design_name.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $out_dir/$design_name.v
extract_wires
write_spef $out_dir/$design_name.spef
read_spef $out_dir/$design_name.spef
foreach scene {ss ff shift_ss shift_ff} {
  puts "scene $scene"
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format end -digits 1
}
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
