# Limits of leakage recovery

set flow_dir [file dirname [file normalize [info script]]]
set ::env(LAYOUT_INPUT) $::env(LAYOUT_DIR)/6_final.odb
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  read_spef -corner $corner $layout_dir/6_final.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set report $layout_dir/reports/recovery_limits.txt
set out [open $report w]
proc say {line} {
  puts $line
  puts $::out $line
}
say [format "Recovered layout: setup WNS %.1f ps at ss, hold WNS %.1f ps at ff" \
  [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

# Find the update loop as recovery does
set loop_ends {}
foreach cell [get_cells -hierarchical g_bank*u_update*] {
  if {[regexp {\.u_update\.(l2_|history_)} [get_full_name $cell]] && [get_property $cell is_sequential]} {
    lappend loop_ends [get_pins -of_objects $cell -filter "name == D"]
  }
}
set loop_cells {}
foreach cell [get_fanin -to $loop_ends -only_cells] {
  dict set loop_cells [get_full_name $cell] 1
}

# Sort the remaining SLVT and LVT cells by unit and reason
proc unit_of {name} {
  if {[regexp {^(g_bank)\[\d+\]\.u_bank\.(u_update|u_sram)} $name -> bank part]} {
    return "banks, $part"
  }
  foreach {pattern unit} {
    {^g_bank\[} "banks, other"
    {^g_rob\[} "reorder buffers"
    {^u_profiles\.} "profiles"
    {^u_header\.} "header"
    {^u_ingress\.} "ingress"
    {^u_ring_} "ring"
    {^(clkbuf|clkload|clknet)} "clock tree"
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return "top level and buffers"
}

set counts {}
set movable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || ![regexp {_ASAP7_75t_(SL|L)$} [$master getName] -> flavour]} {
    continue
  }
  set name [$inst getName]
  set cell [sta::find_instance $name]
  set full [get_full_name $cell]
  set clocked 0
  foreach pin [get_pins -of_objects $cell] {
    if {[llength [get_property $pin clocks]] > 0} {
      set clocked 1
    }
  }
  if {[$master getType] ne "CORE"} {
    set reason "tie cell"
  } elseif {$clocked} {
    set reason "clock pin"
  } elseif {[dict exists $loop_cells $full] || [regexp {^g_bank\[\d+\]\.u_bank\.u_update\..*l[12]_} $full]} {
    set reason "update loop"
  } elseif {[$inst isDoNotTouch]} {
    set reason "fixed"
  } else {
    set reason "slack"
    dict lappend movable [unit_of $full] $inst
  }
  dict incr counts "[unit_of $full]|$reason|$flavour"
}

say ""
say [format "%-26s %-14s %8s %8s" Unit Reason SLVT LVT]
set total_sl 0
set total_l 0
foreach key [lsort [dict keys $counts]] {
  lassign [split $key |] unit reason flavour
  set row "$unit|$reason"
  if {[info exists seen($row)]} {
    continue
  }
  set seen($row) 1
  set sl [expr {[dict exists $counts "$row|SL"] ? [dict get $counts "$row|SL"] : 0}]
  set l [expr {[dict exists $counts "$row|L"] ? [dict get $counts "$row|L"] : 0}]
  incr total_sl $sl
  incr total_l $l
  say [format "%-26s %-14s %8d %8d" $unit $reason $sl $l]
}
say [format "%-26s %-14s %8d %8d" Total "" $total_sl $total_l]

# Try the cells kept for slack, one unit at a time
# Each unit's cells go one step up in Vt together, the worst setup slack is
# read, and the swap is taken back.
say ""
say "Setup at ss if a unit's cells kept for slack moved one step up in Vt"
say [format "%-26s %8s %14s %14s" Unit Cells "WNS (ps)" "TNS (ps)"]
dict for {unit insts} $movable {
  set swapped {}
  foreach inst $insts {
    set old [$inst getMaster]
    regexp {^(.*_ASAP7_75t_)(SL|L)$} [$old getName] -> base suffix
    set new [$db findMaster $base[expr {$suffix eq "SL" ? "L" : "R"}]]
    if {$new ne "NULL"} {
      $inst swapMaster $new
      lappend swapped [list $inst $old]
    }
  }
  say [format "%-26s %8d %14.1f %14.1f" $unit [llength $swapped] \
    [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss]]
  foreach entry $swapped {
    lassign $entry inst old
    $inst swapMaster $old
  }
}
say [format "Restored: setup WNS %.1f ps at ss" [sta::worst_slack -max -corner ss]]
close $out
