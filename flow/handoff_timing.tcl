# Hand-off timing of one mode at one corner

set flow_dir [file dirname [file normalize [info script]]]
set ::env(LAYOUT_INPUT) $::env(LAYOUT_DIR)/6_final.odb
source $flow_dir/corners.tcl
set_thread_count $::env(HANDOFF_THREADS)
set mode $::env(TIMING_MODE)
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "hand-off timing loads exactly one corner, not $corners"
}

# Read the parasitics before the constraints
# The port budgets are counted from the register nearest the mean clock
# arrival, which is picked while the constraints are read. Without the
# extracted wires an SS session picked a register whose clock arrives about
# 20 ps after the mean, and the header inputs showed a false miss. A session
# loads one corner, because the pick mixes the corners when several are loaded.
read_spef $layout_dir/6_final.spef
set ::env(FUNC_SDC) $::env(MODE_SDC)
set ::clock_tree_built 1
read_constraints

# Write the constraints as the timer holds them
if {[info exists ::env(SDC_OUTPUT)]} {
  write_sdc $::env(SDC_OUTPUT)
  puts "Hand-off timing: wrote $::env(SDC_OUTPUT)"
}

# Report the worst paths of each group
set report $::env(TIMING_REPORT)
set summary [format "%s mode at %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts "Hand-off timing: $summary"
set file [open $report w]
puts $file "Hemipode-MTR $summary"
puts $file "Database [file tail $::env(LAYOUT_INPUT)], parasitics 6_final.spef, constraints [file tail $::env(MODE_SDC)]"
puts $file ""
close $file
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
