# Leakage recovery

set flow_dir [file dirname [file normalize [info script]]]
set ::env(LAYOUT_INPUT) $::env(LAYOUT_DIR)/5_route.odb
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_constraints

# Extract and time both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/5_route.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/5_route.spef
}
report_stage 5_recover_start

# Write the netlist before recovery for the leakage report
write_verilog -remove_cells [list $tap_cell FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*] $layout_dir/5_route.v

set db [ord::get_db]
set block [ord::get_db_block]
set flavours {SL SLVT L LVT R RVT}

# Count cells by flavour
proc report_flavours {when} {
  set counts {SLVT 0 LVT 0 RVT 0 other 0}
  set total 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set flavour other
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix]} {
      set flavour [dict get $::flavours $suffix]
    }
    dict incr counts $flavour
    incr total
  }
  set line "Flavours $when:"
  dict for {flavour count} $counts {
    append line [format " %s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
  }
  puts $line
}
report_flavours before

# Find the update loop
# The loop's two cycles hold no slack to give, so its registers and every
# cell on a path into the L2 and history registers keep their flavour.
set loop_ends {}
foreach cell [get_cells -hierarchical g_bank*u_update*] {
  if {[regexp {\.u_update\.(l2_|history_)} [get_full_name $cell]] && [get_property $cell is_sequential]} {
    lappend loop_ends [get_pins -of_objects $cell -filter "name == D"]
  }
}
set kept {}
foreach cell [get_fanin -to $loop_ends -only_cells] {
  dict set kept [get_full_name $cell] 1
}

# Keep the queue credit path where the grade asks for it
# B0's pop decision, the free count, the dispatch's credit check and the queue write enables end in the
# queue entries and counts of the banks and the dispatch's written mask, so every cell on a path into those
# keeps its flavour as well.
if {[setting recover_keep_credit_path 0]} {
  set credit_ends {}
  foreach cell [concat [get_cells -hierarchical {g_bank*.u_bank.queue_count*}] \
      [get_cells -hierarchical {g_bank*.u_bank.queue_entry*}] [get_cells -hierarchical {u_dispatch.written*}]] {
    if {[get_property $cell is_sequential]} {
      lappend credit_ends [get_pins -of_objects $cell -filter "name == D"]
    }
  }
  set before [dict size $kept]
  foreach cell [get_fanin -to $credit_ends -only_cells] {
    dict set kept [get_full_name $cell] 1
  }
  puts "Recovery: [llength $credit_ends] credit path ends add [expr {[dict size $kept] - $before}] cells to keep"
}

# Collect the cells that can move up in Vt
# Every cell with a pin in a clock network stays, registers included. A
# flavour has its own pin capacitance, so a swap there moves the clock
# arrival, and hold at FF is met by only a few picoseconds. Cells that an earlier stage
# fixed, such as the header flops, stay too.
set candidates {}
set pins_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_S?L$} [$master getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  set name [get_full_name $cell]
  if {[dict exists $kept $name] || [regexp {^g_bank\[\d+\]\.u_bank\.u_update\..*l[12]_} $name]} {
    continue
  }
  set pins [get_pins -of_objects $cell]
  set clocked 0
  foreach pin $pins {
    if {[llength [get_property $pin clocks]] > 0} {
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend candidates $inst
    dict set pins_of $inst $pins
  }
}
puts "Recovery: [llength $candidates] SLVT and LVT cells may move, [dict size $kept] cells kept for the update loop"

# Read the worst setup and hold slack through a cell, over both corners
proc cell_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach pin [dict get $::pins_of $inst] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {[string is double -strict $value] && $value < $hold} {
      set hold $value
    }
  }
  return [list $setup $hold]
}

# Keep 15 ps of setup slack at the swapped cells
# Extraction after the stage can differ by a few picoseconds from the
# incremental timing used here, so the margin stays above zero.
set setup_floor 15
set hold_floor 0
set setup_limit [expr {min($setup_floor, [sta::worst_slack -max])}]
set hold_limit [expr {min($hold_floor, [sta::worst_slack -min])}]
set batch_size 2000
set refused {}

# Swap in batches, the cells with the most slack first
# A path that falls under the floor is mended by taking back the half of its
# swapped cells that had the least slack, then timing again, so a long path
# keeps as many swaps as it can carry. A cell taken back is not tried again
# at that flavour.
set moves {SL {R L} L R}
for {set pass 1} {$pass <= 4} {incr pass} {
  set ranked {}
  foreach inst $candidates {
    regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> base suffix
    if {![dict exists $moves $suffix]} {
      continue
    }
    foreach target [dict get $moves $suffix] {
      if {[dict exists $refused "$inst $target"]} {
        continue
      }
      set master [$db findMaster $base$target]
      set setup [lindex [cell_slacks $inst] 0]
      if {$master ne "NULL" && $setup > $setup_floor} {
        lappend ranked [list $inst [$inst getMaster] $master $target $setup]
      }
      break
    }
  }
  set ranked [lsort -real -decreasing -index 4 $ranked]

  set accepted 0
  for {set first 0} {$first < [llength $ranked]} {incr first $batch_size} {
    set swapped {}
    foreach entry [lrange $ranked $first [expr {$first + $batch_size - 1}]] {
      set inst [lindex $entry 0]
      if {[lindex [cell_slacks $inst] 0] > $setup_floor} {
        $inst swapMaster [lindex $entry 2]
        lappend swapped $entry
      }
    }
    set tried [llength $swapped]
    while {1} {
      set failing {}
      set passing {}
      foreach entry $swapped {
        lassign [cell_slacks [lindex $entry 0]] setup hold
        if {$setup < $setup_floor || $hold < $hold_floor} {
          lappend failing $entry
        } else {
          lappend passing $entry
        }
      }
      if {[llength $failing] == 0} {
        break
      }
      set failing [lsort -real -decreasing -index 4 $failing]
      set half [expr {[llength $failing] / 2}]
      foreach entry [lrange $failing $half end] {
        lassign $entry inst old new target
        $inst swapMaster $old
        dict set refused "$inst $target" 1
      }
      set swapped [concat $passing [lrange $failing 0 [expr {$half - 1}]]]
    }

    # Take back the whole batch if timing elsewhere got worse
    # A swap changes the load on the cell's drivers, which the checks above
    # do not see.
    if {[sta::worst_slack -max] < $setup_limit || [sta::worst_slack -min] < $hold_limit} {
      foreach entry $swapped {
        lassign $entry inst old new target
        $inst swapMaster $old
        dict set refused "$inst $target" 1
      }
      set swapped {}
    }
    incr accepted [llength $swapped]
    puts [format "Recovery pass %d, cells %d to %d: %d tried, %d kept, setup WNS %.1f ps at ss, hold WNS %.1f ps at ff" \
      $pass [expr {$first + 1}] [expr {min($first + $batch_size, [llength $ranked])}] $tried [llength $swapped] \
      [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]
  }
  puts "Recovery pass $pass: $accepted swaps kept"
  if {$accepted == 0} {
    break
  }
}

report_stage 5_recover
report_flavours after

# Stop on any timing violation
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  error "leakage recovery left a setup or hold violation"
}

# Save the stage
# The flavours share footprints and pins, so placement and wires stand.
write_db $layout_dir/5_recover.odb
