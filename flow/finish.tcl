# Final checks and hand-off files

set flow_dir [file dirname [file normalize [info script]]]
set ::env(LAYOUT_INPUT) $::env(LAYOUT_DIR)/5_recover.odb
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_constraints

# Check placement and wiring
check_placement -verbose
set wiring_faults [count_wiring_faults]
set violations [count_route_violations $layout_dir/reports/6_final_drc.rpt]
puts "Final: $wiring_faults wiring faults, $violations routing violations"

# Write the layout before extraction
# Extraction drops the router's patches, so the DEF and the database are
# written first.
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog -remove_cells [list $tap_cell FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*] $layout_dir/6_final.v
write_sdc $layout_dir/6_final.sdc

# Extract and time both corners
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/6_final.spef
}
report_stage 6_final

# Report size and wires
set report $layout_dir/reports/6_final_size.rpt
report_cell_usage -verbose > $report
report_wire_length -summary >> $report
report_clock_latency -corner ss >> $report
report_clock_latency -corner ff >> $report
set file [open $report a]
puts $file "wiring faults $wiring_faults"
puts $file "routing violations $violations"
close $file

if {$wiring_faults > 0 || $violations > 0} {
  error "$wiring_faults wiring faults and $violations routing violations in the final layout"
}
