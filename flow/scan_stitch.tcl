set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock domains
# A flop's domain is the functional clock port behind its clock pin, traced
# through buffers, clock gates (their CLK pin only) and the clock muxes.
set clock_port_memo [dict create]
proc clock_ports {net depth} {
  set key [$net getId]
  if {[dict exists $::clock_port_memo $key]} {
    return [dict get $::clock_port_memo $key]
  }
  set ports {}
  if {$depth < 32} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set gate [string match ICG* [[$driver getMaster] getName]]
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        if {$gate && [[$input getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend ports {*}[clock_ports [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  set ports [lsort -unique $ports]
  dict set ::clock_port_memo $key $ports
  return $ports
}

# scan flops by domain
set domain_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domains {}
  if {$clock_net ne "NULL"} {
    foreach port [clock_ports $clock_net 0] {
      if {$port in $scan_clock_ports} {
        lappend domains $port
      }
    }
  }
  if {[llength $domains] != 1} {
    error "scan flop [$inst getName] has no single clock domain: {$domains}"
  }
  dict lappend domain_flops [lindex $domains 0] $inst
}

# chains by domain
# every domain gets at least one chain and the rest go by largest remainder
set flop_total 0
dict for {domain flops} $domain_flops {
  incr flop_total [llength $flops]
}
if {[dict size $domain_flops] > $scan_chain_count} {
  error "[dict size $domain_flops] clock domains for $scan_chain_count chains"
}
set domain_chains [dict create]
set remainders {}
set assigned 0
dict for {domain flops} $domain_flops {
  set share [expr {double($scan_chain_count) * [llength $flops] / $flop_total}]
  set chains [expr {max(1, int(floor($share)))}]
  dict set domain_chains $domain $chains
  incr assigned $chains
  lappend remainders [list $domain [expr {$share - floor($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$assigned >= $scan_chain_count} {
    break
  }
  dict incr domain_chains [lindex $entry 0]
  incr assigned
}
if {$assigned != $scan_chain_count} {
  error "$assigned chains given out, wanted $scan_chain_count"
}

# order by location
# Flops are sorted along a serpentine of 10 um bands, west to east in even
# bands and east to west in odd ones, and the order is cut into chains.
set band_height [expr {10.0 * $dbu}]
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $::band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $inst $band $along]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

set chains {}
foreach domain [lsort [dict keys $domain_flops]] {
  set ordered [serpentine [dict get $domain_flops $domain]]
  set count [dict get $domain_chains $domain]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    if {[llength $members] > $scan_chain_limit} {
      error "chain of [llength $members] flops in $domain is over the limit of $scan_chain_limit"
    }
    # A chain that ends on a synchronizer's first stage would put scan_out on
    # an unsynchronized crossing, so the last flop that is not one moves to the end.
    for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
      if {![matches_any [[lindex $members $position] getName] $sync_first_stages]} {
        break
      }
    }
    if {$position < 0} {
      error "chain in $domain holds only synchronizer first stages"
    }
    set end [lindex $members $position]
    set members [concat [lreplace $members $position $position] [list $end]]
    lappend chains [list $domain $members]
  }
}

# nets
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_output"]
    $iterm connect $net
  }
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Logic left without loads once a port is taken over (the tie and buffer that
# drove scan_out low) is removed, back to where it meets used nets.
proc remove_dead_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_dead_driver [$iterm getInst]
      }
    }
  }
}

# stitch
set scan_enable [port_net scan_en]
set chain_index 0
set wire_length 0.0
foreach chain $chains {
  lassign $chain domain members
  set previous [port_net "scan_in\[$chain_index\]"]
  set previous_location {}
  foreach inst $members {
    join_pin $inst SI $previous
    join_pin $inst SE $scan_enable
    set previous [output_net $inst]
    set location [$inst getLocation]
    if {$previous_location ne {}} {
      set wire_length [expr {$wire_length + abs([lindex $location 0] - [lindex $previous_location 0]) \
        + abs([lindex $location 1] - [lindex $previous_location 1])}]
    }
    set previous_location $location
  }

  set out_net [port_net "scan_out\[$chain_index\]"]
  set old_drivers {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_drivers [$iterm getInst]
      $iterm disconnect
    }
  }
  foreach inst $old_drivers {
    remove_dead_driver $inst
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer_master] "scan_out_buffer_$chain_index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}$previous_location
  $buffer setPlacementStatus PLACED
  incr chain_index
}

# chain list
# one line a flop, from scan_in to scan_out; every SDFH stage inverts, since
# QN is its only output
set file [open $placed_chain_file w]
puts $file "# chain position domain instance"
set chain_index 0
foreach chain $chains {
  lassign $chain domain members
  set position 0
  foreach inst $members {
    puts $file "$chain_index $position $domain [$inst getName]"
    incr position
  }
  incr chain_index
}
close $file

puts "scan stitch"
foreach domain [lsort [dict keys $domain_flops]] {
  set lengths {}
  foreach chain $chains {
    if {[lindex $chain 0] eq $domain} {
      lappend lengths [llength [lindex $chain 1]]
    }
  }
  puts [format "  %-9s %6d flops in %2d chains of %d to %d" $domain [llength [dict get $domain_flops $domain]] \
    [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
puts [format "  chain wire between flops %.0f um, list in %s" [expr {$wire_length / $dbu}] $placed_chain_file]
