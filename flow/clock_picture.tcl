source [file join [file dirname [info script]] settings.tcl]

set def_file [env_or PICTURE_DEF $out_dir/$design_name.def]
set image_file [env_or IMAGE $repo_dir/runs/${design_name}_clock_tree.png]
set image_width [env_or IMAGE_WIDTH 900]
set small_image_file [env_or SMALL_IMAGE $repo_dir/doc/images/${design_name}_clock_tree_small.png]
set small_image_width [env_or SMALL_IMAGE_WIDTH 400]
set clock_port clk_core

read_layout_lefs
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock mux
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no net on port $clock_port"
}
set port_net [$port getNet]
# through the port buffer, if any, to the clock mux
while {1} {
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set loads [lsort -unique $loads]
  if {[llength $loads] != 1} {
    error "$clock_port drives [llength $loads] cells, not one clock mux"
  }
  set mux [lindex $loads 0]
  if {![string match BUF* [[$mux getMaster] getName]]} {
    break
  }
  set port_net [[$mux findITerm Y] getNet]
}
set root_net NULL
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}
if {$root_net eq "NULL"} {
  error "clock mux [$mux getName] drives no net"
}

# tree from the mux down
# Every net under a clock gate is a branch. Above the gates, a net that
# drives buffers or gates belongs to the trunk, and one that drives only
# registers is a branch as well.
set tree_masters {BUF* INV* ICG*}
set gate_masters {ICG*}
set net_class [dict create $port_net trunk]
set net_level [dict create $port_net 0]
set under_gate [dict create $root_net 0]
set level 0
set gate_count 0
set sink_count 0
set frontier [list $root_net]
while {[llength $frontier] > 0} {
  set next_level {}
  foreach net $frontier {
    set below [dict get $under_gate $net]
    dict set net_level $net $level
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![matches_any $master $tree_masters]} {
        incr sink_count
        continue
      }
      set drives_tree 1
      set gate [matches_any $master $gate_masters]
      incr gate_count $gate
      foreach output [$inst getITerms] {
        set output_net [$output getNet]
        if {[$output isOutputSignal] && $output_net ne "NULL" && ![dict exists $under_gate $output_net]} {
          dict set under_gate $output_net [expr {$below || $gate}]
          lappend next_level $output_net
        }
      }
    }
    if {[string match *_clock_buffer [[[$net getFirstOutput] getInst] getName]]} {
      dict set net_class $net sram
    } elseif {$below || !$drives_tree} {
      dict set net_class $net branch
    } else {
      dict set net_class $net trunk
    }
  }
  set frontier $next_level
  incr level
}

# sram clock pins
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"
      || ![dict exists $net_class [$pin getNet]] || [dict get $net_class [$pin getNet]] ne "sram"} {
    error "[$inst getName] is not clocked by an SRAM clock buffer of the $clock_port tree"
  }
  lappend macro_boxes [$inst getBBox]
}
set class_counts [dict create trunk 0 branch 0 sram 0]
dict for {net class} $net_class {
  dict incr class_counts $class
}
if {[dict get $class_counts sram] != [llength $macro_boxes]} {
  error "[dict get $class_counts sram] SRAM clock buffer nets for [llength $macro_boxes] macros"
}
puts "$clock_port tree from [$mux getName]: [dict get $class_counts trunk] trunk nets,\
  [dict get $class_counts branch] branch nets, $gate_count clock gates,\
  [dict get $class_counts sram] SRAM clock buffers, $sink_count sinks"

# routed wires and markers, in microns
proc microns {values} {
  lmap value $values {format %.3f [expr {double($value) / $::dbu}]}
}

set shape_file $out_dir/${design_name}_clock_tree.txt
set stream [open $shape_file w]
set die [$block getDieArea]
puts $stream "die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
puts $stream "count trunk [dict get $class_counts trunk]"
puts $stream "count branch [dict get $class_counts branch]"
puts $stream "count gate $gate_count"
puts $stream "count sram [dict get $class_counts sram]"
foreach box $macro_boxes {
  puts $stream "macro [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
}
set box [$mux getBBox]
puts $stream "mux [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"

set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
dict for {net class} $net_class {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock net [$net getName] is not routed"
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        puts $stream "wire $class [dict get $net_level $net] [microns [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]"
      }
    }
  }
  if {$class eq "sram"} {
    set box [[[$net getFirstOutput] getInst] getBBox]
    puts $stream "buffer [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
  }
}
close $stream

# cells under the tree
# Standard cells are drawn only where a row is at least a pixel high, so the
# layout is taken at 0.24 um a pixel and scaled down when the tree is drawn.
set options {}
foreach control {Nets/* Tracks/* Instances/Physical/* Misc/Instances/*} {
  lappend options -display_option [list $control false]
}
set base_image $out_dir/${design_name}_clock_base.png
save_image -area [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] -resolution 0.24 \
  {*}$options $base_image

foreach target [list $image_file $small_image_file] width [list $image_width $small_image_width] {
  file mkdir [file dirname $target]
  puts [exec -ignorestderr klayout -z -nc -rx -rd source=$base_image -rd shapes=$shape_file \
    -rd target=$target -rd width=$width -rd clock=$clock_port -r $flow_dir/clock_picture.py]
}
