# Timing gate of a speed grade
# Reads a saved stage (GATE_STAGE: 3_place, 4_cts or 5_route) at the slow corner and writes
# reports/GATE_STAGE_gate.rpt: the worst path of each path group, the slack of the update loop and of the
# queue credit path, the flavour mix, and the two paths that the grade's review named, the request ready
# output and the header valid enable. Placement is timed with ideal clocks, later stages with the tree
# propagated; a routed stage is extracted.

set flow_dir [file dirname [file normalize [info script]]]
set stage $::env(GATE_STAGE)
set ::env(LAYOUT_INPUT) $::env(LAYOUT_DIR)/$stage.odb
set ::env(LAYOUT_CORNERS) ss
source $flow_dir/corners.tcl
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
# Once built, the tree's arrivals set the port budgets, and the timer keeps the loads that it reduced for
# them: the wires are estimated before the constraints are read, and extracted wires are written and read
# back after.
if {[string match 5_* $stage] || $stage eq "6_final"} {
  read_constraints
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $layout_dir/reports/${stage}_gate.spef
  read_spef $layout_dir/reports/${stage}_gate.spef
} else {
  estimate_parasitics -placement
  read_constraints
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set report [open $layout_dir/reports/${stage}_gate.rpt w]
set period [get_property [get_clocks clk] period]

proc slack_to {pins} {
  set worst inf
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc d_pins {pattern} {
  set pins {}
  foreach cell [get_cells -hierarchical $pattern] {
    if {[get_property $cell is_sequential]} {
      set pin [get_pins -quiet -of_objects $cell -filter "name == D"]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

puts $report [format "Gate of %s at ss, clk %.0f ps" $stage $period]
puts $report [format "Setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# The update loop: every path into the L2 and history registers of the eight banks
set loop [d_pins {g_bank*.u_bank.u_update.l2_*}]
lappend loop {*}[d_pins {g_bank*.u_bank.u_update.history_*}]
set loop_slack [slack_to $loop]

# The queue credit path: B0's pop decision through the free count, the dispatch's credit check and the
# queue write enables, into the queue entries and counts of every bank and the dispatch's written mask
set credit [d_pins {g_bank*.u_bank.queue_entry*}]
lappend credit {*}[d_pins {g_bank*.u_bank.queue_count*}]
lappend credit {*}[d_pins {u_dispatch.written*}]
set credit_slack [slack_to $credit]
puts $report [format "Update loop: %d endpoints, worst slack %.1f ps (%.1f%% of the period)" [llength $loop] \
  $loop_slack [expr {100.0 * $loop_slack / $period}]]
puts $report [format "Queue credit path: %d endpoints, worst slack %.1f ps (%.1f%% of the period)" \
  [llength $credit] $credit_slack [expr {100.0 * $credit_slack / $period}]]

# Flavour mix of the standard cells, taps and fillers left out
set counts {SLVT 0 LVT 0 RVT 0}
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [string match TAPCELL* $master] || [string match FILLER* $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    dict incr counts [dict get {SL SLVT L LVT R RVT} $tag]
    incr total
  }
}
# The tick flops: their direct loads and the worst path from them
set tick_flops [get_cells -hierarchical {u_timebase.tick[*]*}]
set tick_loads {}
foreach cell $tick_flops {
  set inst [$block findInst [get_full_name $cell]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tick_loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
}
set tick_slack inf
foreach path [find_timing_paths -from $tick_flops -path_delay max -group_path_count 1 -sort_by_slack] {
  set tick_slack [expr {min($tick_slack, [get_property $path slack])}]
}
puts $report [format "Tick flops: %d, %s loads on their outputs, worst slack from them %.1f ps" \
  [llength $tick_flops] [join [lsort -integer $tick_loads] /] $tick_slack]

set line "Flavours:"
dict for {flavour count} $counts {
  append line [format " %s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $report $line
puts $report ""
close $report

# Worst paths: of each group, of the loop and of the credit path, and the two named ones
set names [list "worst path of each group" "" "update loop" $loop "queue credit path" $credit]
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 \
  >> $layout_dir/reports/${stage}_gate.rpt
foreach {title pins} [lrange $names 2 end] {
  set file [open $layout_dir/reports/${stage}_gate.rpt a]
  puts $file "=== $title"
  close $file
  report_checks -path_delay max -to $pins -fields {slew capacitance fanout} -digits 1 \
    >> $layout_dir/reports/${stage}_gate.rpt
}
set file [open $layout_dir/reports/${stage}_gate.rpt a]
puts $file "=== tick flops"
close $file
report_checks -path_delay max -from $tick_flops -fields {slew capacitance fanout} -digits 1 \
  >> $layout_dir/reports/${stage}_gate.rpt
set file [open $layout_dir/reports/${stage}_gate.rpt a]
puts $file "=== request ready outputs"
close $file
report_checks -path_delay max -to [get_ports req*_ready] -fields {slew capacitance fanout} -digits 1 \
  >> $layout_dir/reports/${stage}_gate.rpt
set file [open $layout_dir/reports/${stage}_gate.rpt a]
puts $file "=== header valid enable, stage 1 into stage 2"
close $file
report_checks -path_delay max -through [get_pins -of_objects [get_cells -hierarchical {*u_header*stage1_valid*}] \
  -filter "direction == output"] -fields {slew capacitance fanout} -digits 1 >> $layout_dir/reports/${stage}_gate.rpt
set file [open $layout_dir/reports/${stage}_gate.rpt a]
puts $file "=== header valid enable, input port into stage 1"
close $file
report_checks -path_delay max -from [get_ports {hdr_in_valid*}] -fields {slew capacitance fanout} -digits 1 \
  >> $layout_dir/reports/${stage}_gate.rpt
puts "Gate: [exec head -7 $layout_dir/reports/${stage}_gate.rpt]"
