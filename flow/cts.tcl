source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

# corners
# Setup is repaired at the slow corner and hold at the fast one. The macros
# have one typical view, which serves both.
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $out_dir/2_place.odb
read_sdc -mode func $sdc_file
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires
# estimated on M5, which has a third of the resistance that the platform
# assumes for clock wires
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# roots
# every functional clock enters through its clock-mux wrapper, whose output
# net is the root of the tree
set clock_ports {clk_core clk_mac pclk}
set root_nets [dict create]
set clock_muxes [dict create]
foreach port $clock_ports {
  set loads {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    lappend loads [$iterm getInst]
  }
  set loads [lsort -unique $loads]
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] cells, not one clock mux"
  }
  set mux [lindex $loads 0]
  dict set clock_muxes $port $mux
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set root_nets $port [$iterm getNet]
    }
  }
  puts "clock root of $port: [$mux getName] ([[$mux getMaster] getName]), net [[dict get $root_nets $port] getName]"
}

# clock port buffers
# Sign-off drives every input, the clock pins too, from a BUFx2. The tree
# builder takes each clock mux to the middle of its tree, 100 to 190 um from
# its pin on run P24, so that BUFx2 drove a 20 to 24 fF wire, 59 to 85 ps at
# SS, whose capacitance the layout tool's extraction read 6 to 8% under
# sign-off's: clk_mac came out up to 6 ps earlier against clk_core in the
# flow than in sign-off, and 51 transfers into clk_mac missed hold there by
# up to 3 ps at SS. A strong buffer at each pin takes the wire, so that the
# port's driver sees one input pin, and the slow port stage leaves the
# part of each tree that the other tree does not share.
set clock_port_buffer_master BUFx12f_ASAP7_75t_SL
set core_box [$block getCoreArea]
set port_nets {}
foreach port $clock_ports {
  set pin_box [[$block findBTerm $port] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2.0, [$core_box yMin]), [$core_box yMax]) / $dbu}]
  insert_buffer -net $port -buffer_cell $clock_port_buffer_master -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] pins after its port buffer, not one"
  }
  set port_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  $port_net setSigType CLOCK
  lappend port_nets [$port_net getName]
  puts "clock port buffer of $port: [[[lindex $loads 0] getInst] getName], driving [$port_net getName]"
}

# sram clock pins
# The tree builder puts macros on a tree of their own, far ahead of the
# registers. Their clock pins are taken off the root here and hung on the
# register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] ne [dict get $root_nets clk_core]} {
    error "[$inst getName] has no clock pin on the clk_core root"
  }
  $pin disconnect
  lappend srams $inst
}
puts "[llength $srams] sram clock pins taken off the clk_core root"

# clock gate copies
# A gate that clocks a large bank sits levels above its registers, so its
# enable has to settle that much earlier than the registers' own data. A gate
# with more than gate_bank_limit registers is copied, and each copy takes a
# compact group of them by location.
set gate_bank_limit 40

set gate_copies 0
set split_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= $gate_bank_limit} {
    continue
  }
  incr split_gates
  set groups [split_bank $sinks $gate_bank_limit]
  set base [string map {. _ \\ {} [ _ ] _} [$gate getName]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] "${base}_copy$index"]
    set copy_net [odb::dbNet_create $block "${base}_copy${index}_gclk"]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "clock gates over $gate_bank_limit registers: $split_gates, copies added: $gate_copies"
global_connect
detailed_placement

# enable nets of the copies
estimate_parasitics -placement
repair_design

# clock tree
# A tighter skew bound only pads the early branches, which put the insertion
# delay 15 to 20 ps higher with no fewer hold cells. The wire from each
# clock pin to its mux is left to the port buffer, since the builder would
# buffer it at the mux end and add two stages to every register's insertion
# delay and to the spread between early and late. The builder copies no
# gates, since copies of a clock mux all load the clock port. The tree is
# built from SLVT buffers: against the default list they cut the insertion
# delay by about 70 ps and, with it, the spread that hold fixing pads.
set clock_max_skew 60
set_cts_config -skip_nets [concat $clock_ports $port_nets]
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -no_gate_clones \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL
report_cts

# clock wires on global routes
# Placement estimates put the leaves and the long macro clock nets 20 to
# 60 ps off what extraction gives after routing, while global routes come
# within about 10 ps, so the tree is finished on them. These routes serve
# the estimates only, and the route stage routes afresh.
global_route -allow_congestion
estimate_parasitics -global_routing

# slow clock cells
# A buffer or gate whose load came out heavier than the builder planned is
# sized up until its edge is sharp again. This takes most of the late tail
# of the registers.
set clock_slew_limit 35.0
set cell_sizes {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
proc size_clock_cells {} {
  set resized 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || \
          ![regexp {^((BUF|ICG)x[0-9f]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size kind flavour]} {
        continue
      }
      set sizes [dict get $::cell_sizes $kind]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set index [lsearch -exact $sizes $size]
      while {[get_property $pin slew_max] > $::clock_slew_limit && $index < [llength $sizes] - 1} {
        incr index
        replace_cell [get_cells [$inst getName]] [lindex $sizes $index]_ASAP7_75t_$flavour
        incr resized
      }
    }
  }
  puts "clock cells sized up for slew: $resized steps"
}
size_clock_cells

# register tree of clk_core
# nets reached from the root through buffers and an even number of
# inverters, clock gates excluded
set tree_nets {}
set frontier [list [dict get $root_nets clk_core] 0]
while {[llength $frontier] > 0} {
  set next {}
  foreach {net inverted} $frontier {
    if {!$inverted} {
      lappend tree_nets $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
        lappend next [[$inst findITerm Y] getNet] [expr {$kind eq "BUF" ? $inverted : !$inverted}]
      }
    }
  }
  set frontier $next
}
set core_root [dict get $root_nets clk_core]
set tree_net_names [dict create]
foreach net $tree_nets {
  dict set tree_net_names [$net getName] 1
}

# tree nets with the arrival at their driver at ss, and its place
proc tree_drivers {} {
  set drivers {}
  foreach net $::tree_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] clk_core ss]
        if {$arrival ne ""} {
          lassign [$iterm getAvgXY] found x y
          lappend drivers [list $net $arrival [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
        }
      }
    }
  }
  return $drivers
}

# the cell that a register's branch hangs by: its clock gate, or the buffer
# that drives an ungated register
proc branch_head {iterm} {
  set net [$iterm getNet]
  set leaf ""
  while {$net ne "NULL" && $net ne $::core_root} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate_net [[$driver findITerm CLK] getNet]
      return [expr {[dict exists $::tree_net_names [$gate_net getName]] ? $driver : ""}]
    }
    if {$leaf eq ""} {
      set leaf $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  if {$leaf ne "" && [dict exists $::tree_net_names [[[$leaf findITerm A] getNet] getName]]} {
    return $leaf
  }
  return ""
}

# tree evening
# The builder balances gated branches against ungated ones by its own delay
# model, and the timer found its tree up to 70 ps wide where the builder
# reported 19 ps, with the ungated registers near the root up to 50 ps late.
# The tree is evened out on the timer's delays, before the macros join it.
# Evened only, or again, once they hang on it, with their buffers out of
# the timing, it left the latest registers 7 to 10 ps later after routing
# (runs P19 and P20).
# Feeding each late branch from an earlier net nearby, through a buffer or
# straight, was tried first and left the latest registers no earlier, since
# every new load delayed the other branches of the net that took it.
set register_pins {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  lappend register_pins [list $pin [$inst findITerm [get_property $pin lib_pin_name]]]
}
set heads [dict create]
foreach entry $register_pins {
  lassign $entry pin iterm
  set head [branch_head $iterm]
  if {$head ne ""} {
    dict lappend heads [$head getName] $pin
  }
}

proc branch_offsets {} {
  set total 0.0
  set count 0
  set arrivals [dict create]
  dict for {name pins} $::heads {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [clock_arrival $pin clk_core ss]}]
    }
    set total [expr {$total + $sum}]
    incr count [llength $pins]
    dict set arrivals $name [expr {$sum / [llength $pins]}]
  }
  set mean [expr {$total / $count}]
  set offsets [dict values [dict map {name arrival} $arrivals {expr {$arrival - $mean}}]]
  return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

lassign [branch_offsets] early late
puts [format "clk_core branches from %+.1f to %+.1f ps of the register mean at ss, as built" $early $late]
set clock_even_skew 30
even_clock_trees $clock_even_skew 4
estimate_parasitics -global_routing
size_clock_cells
lassign [branch_offsets] early late
puts [format "clk_core branches from %+.1f to %+.1f ps of the register mean at ss, evened out" $early $late]

# hanging on the register tree
# A clock pin is moved to the register tree net that brings its sinks to
# the aimed lead over the clk_core register mean at both corners. The delay
# from net to sinks is learnt from each try, and the aim moves earlier where
# the fast corner falls short, since long wires do not scale with the
# corners. Each try is routed, so that the estimate holds.
set core_mean [dict create]
foreach scene {ss ff} {
  dict set core_mean $scene [register_mean clk_core $scene]
}
puts [format "clk_core register mean on global routes: ss %.1f ps, ff %.1f ps" \
  [dict get $core_mean ss] [dict get $core_mean ff]]

set drivers [tree_drivers]

proc sink_leads {sinks} {
  set leads [dict create]
  foreach scene {ss ff} {
    set total 0.0
    foreach pin $sinks {
      set total [expr {$total + [clock_arrival $pin clk_core $scene]}]
    }
    dict set leads $scene [expr {[dict get $::core_mean $scene] - $total / [llength $sinks]}]
  }
  return $leads
}

# The tap buffer stands at the driver of the net that it hangs on, so that
# the net takes one pin and no wire.
proc connect_routed {input net} {
  global_route -start_incremental
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      [$input getInst] setLocation $x $y
    }
  }
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc hang_on_tree {input anchor sinks aim window tries radius} {
  lassign $window low high
  lassign $anchor input_x input_y
  set input_x [expr {$input_x / double($::dbu)}]
  set input_y [expr {$input_y / double($::dbu)}]
  set offset 55.0
  set tried {}
  set best {}
  set best_miss 1e9
  if {[$input getNet] ne "NULL"} {
    set start [$input getNet]
    lappend tried [$start getName]
    set leads [sink_leads $sinks]
    set best [list $start $leads]
    set best_miss [expr {max(0.0, $low - [dict get $leads ss], [dict get $leads ss] - $high) + \
      max(0.0, $low - [dict get $leads ff], [dict get $leads ff] - $high)}]
    foreach driver $::drivers {
      if {[lindex $driver 0] eq $start} {
        set offset [expr {[dict get $::core_mean ss] - [dict get $leads ss] - [lindex $driver 1]}]
      }
    }
  }
  for {set try 0} {$try < $tries && $best_miss > 0.0} {incr try} {
    set choice {}
    set choice_cost 1e9
    foreach driver $::drivers {
      lassign $driver net arrival x y
      set distance [expr {abs($x - $input_x) + abs($y - $input_y)}]
      if {$distance > $radius || [$net getName] in $tried || \
          [dict exists $::host_taps [$net getName]] && [dict get $::host_taps [$net getName]] >= $::host_tap_limit} {
        continue
      }
      set cost [expr {abs($arrival + $offset - [dict get $::core_mean ss] + $aim) + 0.05 * $distance}]
      if {$cost < $choice_cost} {
        set choice_cost $cost
        set choice $driver
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice net arrival
    lappend tried [$net getName]
    connect_routed $input $net
    set leads [sink_leads $sinks]
    set offset [expr {[dict get $::core_mean ss] - [dict get $leads ss] - $arrival}]
    set miss 0.0
    foreach scene {ss ff} {
      set lead [dict get $leads $scene]
      set miss [expr {$miss + max(0.0, $low - $lead, $lead - $high)}]
    }
    set aim [expr {$aim + max(0.0, $low - [dict get $leads ff]) - max(0.0, [dict get $leads ss] - $high)}]
    set aim [expr {min(max($aim, $low), $high)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best [list $net $leads]
    }
  }
  if {$best eq ""} {
    error "no register tree net within $radius um of [[$input getInst] getName]"
  }
  lassign $best net leads
  if {[$input getNet] ne $net} {
    connect_routed $input $net
  }
  if {[info exists start]} {
    dict incr ::host_taps [$start getName] -1
  }
  dict incr ::host_taps [$net getName]
  return $best
}

# sram clock buffers
# Each macro gets a buffer at the mouth of its pin channel, hung where the
# pin is 10 to 40 ps ahead of the register mean. The early edge spends setup
# margin on the macro inputs for hold. On the first layout with the north row
# mirrored, the leads came out up to 10 ps smaller at FF after routing than
# on global routes here, so the window is aimed at its upper part. The
# buffer is fed by a tap buffer at the driver of the tree net it hangs on.
# Hung straight on the net, its wire of up to 130 um made the registers
# of those nets up to 25 ps later than the evened tree had left them. A net
# takes two taps at most, since six on one net of run P18 left its
# registers up to 23 ps late.
set sram_buffer_master BUFx6f_ASAP7_75t_SL
set sram_tap_master BUFx6f_ASAP7_75t_SL
set sram_lead 28.0
set sram_lead_window {18.0 36.0}
set search_radius 120.0
set search_tries 12
set host_tap_limit 2
set host_taps [dict create]
set core_box [$block getCoreArea]
set row_height_dbu [expr {round($row_height * $dbu)}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach sram $srams {
  set name [$sram getName]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set below [expr {[$box yMin] - $halo_dbu - $row_height_dbu}]
  set above [expr {[$box yMax] + $halo_dbu}]
  if {$below < [$core_box yMin]} {
    set buffer_y $above
  } elseif {$above + $row_height_dbu > [$core_box yMax]} {
    set buffer_y $below
  } else {
    set buffer_y [expr {abs($pin_y - $above) < abs($pin_y - $below) ? $above : $below}]
  }
  set buffer_name "[string map {. _ \\ {} [ _ ] _} $name]_clock_buffer"
  global_route -start_incremental
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer_master] $buffer_name]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "${buffer_name}_net"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_master] ${buffer_name}_tap]
  $tap setLocation $pin_x $buffer_y
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "${buffer_name}_tap_net"]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net
  global_route -end_incremental
  lassign [hang_on_tree [$tap findITerm A] [list $pin_x $buffer_y] [get_pins "$name/clk"] $sram_lead \
    $sram_lead_window $search_tries $search_radius] net leads
  puts [format "%-70s on %-28s lead ss %5.1f ff %5.1f ps" $name [$net getName] [dict get $leads ss] [dict get $leads ff]]
}

# tree alignment
# clk_mac is brought to the clk_core mean, since every transfer between them
# carries the difference. So is pclk, although asynchronous, because scan_clk
# drives all three trees in scan shift and every path between them would
# need hold cells there. Delay goes in at the root, a buffer at a time. On
# run P10 routing took 12 ps more off the clk_mac mean than off clk_core's,
# so its aim is 10 ps behind the clk_core mean here. Runs P16 and P18 left
# pclk 11.6 ps behind here and 20.9 and 20.1 ps ahead after routing, so
# its aim is 32 ps behind.
set align_buffer_master BUFx4f_ASAP7_75t_SL
set align_step 22.0
set align_biases {clk_mac 10.0 pclk 32.0}
set core_mean_ss [register_mean clk_core ss]
foreach clock {clk_mac pclk} {
  lassign [[dict get $clock_muxes $clock] getLocation] x y
  set index 0
  while {1} {
    set lag [expr {$core_mean_ss - [register_mean $clock ss]}]
    if {$lag + [dict get $align_biases $clock] < $align_step / 2 || $index >= 8} {
      break
    }
    incr index
    set root [dict get $root_nets $clock]
    global_route -start_incremental
    insert_buffer -buffer_cell $align_buffer_master -net [$root getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${clock}_align -net_name ${clock}_align
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  puts [format "%s: %d alignment buffers, %.1f ps behind the clk_core mean at ss" $clock $index $lag]
}

estimate_parasitics -placement
global_connect

# scan order by shared clock
# A scan hop into a flop that is clocked later than its source needs hold
# cells in shift and in functional mode alike, since the SI pin is checked in
# both. On run P23, before any hold repair, the clock skew of the hop alone
# put 2,426 of the 2,485 SI pins under the hold margin at FF, and the derates
# on the part of the tree that the two flops don't share another 1,259. A
# hop between flops on the same clock net has neither. Each chain keeps its
# flops, its first and its last; the rest are taken again by the clock net
# at their pin, each net's flops in a walk by location, and the walk goes on
# to the net that costs least in wire and in the skew and derates of the hop.
# The arrivals come from the global routes at the fast corner, where hold
# binds.
estimate_parasitics -global_routing
set arrival_file $out_dir/3_scan_arrivals.tsv
set order_file $out_dir/3_scan_order.txt
set input [open $placed_chain_file]
set output [open $arrival_file w]
array unset ::scan_net_arrivals
foreach line [split [read $input] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position domain name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan flop $name of chain $chain is not in the design"
  }
  lassign [$inst getLocation] x y
  set arrival [clock_arrival [get_pins "$name/CLK"] $domain ff]
  if {$arrival eq ""} {
    error "no $domain arrival at $name"
  }
  set path [clock_net_path [$inst findITerm CLK] $domain ff ::scan_net_arrivals]
  if {[llength $path] == 0} {
    error "no clock net above $name"
  }
  puts $output [join [list $chain $position $domain $name [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $arrival [join [lmap step $path {join $step =}] ,]] "\t"]
}
close $input
close $output
exec python3 $flow_dir/scan_reorder.py $arrival_file $order_file >@ stdout

proc scan_output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_output"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# Buffers that served only an old hop are taken out, back to the first net
# that still has other loads.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set previous {}
set previous_chain -1
set moved 0
set old_nets {}
global_route -start_incremental
foreach line [split [exec cat $order_file] "\n"] {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line chain position domain name
  set inst [$block findInst $name]
  if {$chain == $previous_chain && $position > 0} {
    set want [scan_output_net $previous]
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne $want} {
      lappend old_nets [[$pin getNet] getName]
      $pin disconnect
      $pin connect $want
      incr moved
    }
  }
  set previous $inst
  set previous_chain $chain
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
global_route -end_incremental
file copy -force $order_file $chain_file
puts "scan reorder moved $moved scan inputs"

estimate_parasitics -placement
write_db $out_dir/3_1_tree.odb

# constraints after the tree
# Port budgets count from the mean arrival at the registers, which is known
# only now. Scan shift joins for hold repair, and its scenes are made before
# its constraints, which need them to find the mean.
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_mode shift
foreach corner {ss ff} {
  define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
}
set shift_sdc_file [env_or SHIFT_SDC $repo_dir/constraints/shift.sdc]
read_sdc -mode shift $shift_sdc_file
set_mode func

# setup repair
# From the tree on, repairs rebuild no cones of logic, so that the routed
# netlist stays within reach of the equivalence proof.
estimate_parasitics -placement
repair_timing -setup -skip_remap
write_db $out_dir/3_2_setup.odb

# hold
# Hold is repaired first on global routes. On run P23 the repair here, on
# placement estimates, padded 4,770 ends with 6,923 cells. Before it, 948
# transfers between clk_core and clk_mac lay under its margin at FF on
# placement estimates, and 84 on global routes; all ends under the margin at
# FF numbered 3,671 on global routes.

# legal placement
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
file mkdir $out_dir/reports
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "standard cell area after the tree: %.1f um2" $cell_area]

foreach scene {ss ff shift_ss shift_ff} {
  puts "scene $scene"
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format end -digits 1
}
report_tns -digits 1
report_tns -min -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -scenes ss -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 \
  > $out_dir/reports/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 \
  > $out_dir/reports/3_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage

save_stage 3_cts
