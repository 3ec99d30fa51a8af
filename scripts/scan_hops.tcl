# usage: SCAN_DB=DB SCAN_CHAINS=chains.txt SCAN_HOPS=out.txt <layout tool> -exit scripts/scan_hops.tcl
# Each scan hop, from a flop's QN to the next flop's SI along the chain
# list, by the level of the deepest clock net that the two flops share,
# counted up from the capture flop's own clock net (0: the same net). The
# structure alone is read; no timing is run. A flop that is missing or has
# no clock net fails the run.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set db_file [env_or SCAN_DB ""]
set chains_file [env_or SCAN_CHAINS ""]
set hops_file [env_or SCAN_HOPS ""]
set top_level 6

proc fail {message} {
  puts "scan hops: ERROR $message"
  flush stdout
  exit 2
}

if {$db_file eq "" || $chains_file eq "" || $hops_file eq ""} {
  fail "SCAN_DB, SCAN_CHAINS and SCAN_HOPS must be set"
}

try {
  read_db $db_file
  set block [ord::get_db_block]
  set input [open $chains_file]
  set lines [split [read $input] "\n"]
  close $input
  array unset ::hop_cache
  set counts [lrepeat [expr {$top_level + 1}] 0]
  set previous ""
  set previous_chain -1
  set hop_count 0
  foreach line $lines {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line chain position domain name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "flop $name of chain $chain is not in the design"
    }
    set nets [lmap step [clock_net_path [$inst findITerm CLK] $domain "" ::hop_cache] {lindex $step 0}]
    if {[llength $nets] == 0} {
      fail "no clock net above $name"
    }
    if {$chain == $previous_chain} {
      set level [llength $nets]
      for {set index 0} {$index < [llength $nets]} {incr index} {
        if {[lindex $nets $index] in $previous} {
          set level $index
          break
        }
      }
      set slot [expr {min($level, $top_level)}]
      lset counts $slot [expr {[lindex $counts $slot] + 1}]
      incr hop_count
    }
    set previous $nets
    set previous_chain $chain
  }
  if {$hop_count == 0} {
    fail "no scan hop in $chains_file"
  }
  set output [open $hops_file w]
  puts $output "# scan hops by level of the common clock net above the capture flop's net; db [file tail $db_file]"
  for {set level 0} {$level <= $top_level} {incr level} {
    set label [expr {$level == $top_level ? "${level}+" : $level}]
    puts $output [format "%-4s %6d %5.1f%%" $label [lindex $counts $level] [expr {100.0 * [lindex $counts $level] / $hop_count}]]
  }
  puts $output [format "all  %6d" $hop_count]
  close $output
  puts "scan hops: $hop_count hops, [lindex $counts 0] on one clock net, in $hops_file"
} on error {message} {
  fail $message
}
