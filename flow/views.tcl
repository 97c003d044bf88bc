# Hand-off views of one corner

set flow_dir [file dirname [file normalize [info script]]]
set ::env(LAYOUT_INPUT) $::env(LAYOUT_DIR)/6_final.odb
set ::env(LAYOUT_CORNERS) $::env(VIEW_CORNER)
source $flow_dir/corners.tcl
set corner $::env(VIEW_CORNER)
set views_dir $layout_dir/views
file mkdir $views_dir

# Drop the driving cells from the constraints
# The timing model would count the clock port's driving cell into every arc
# and hide hold at the top, so the views are timed with ideal drivers.
set ::mtr_port_drivers 0
set ::clock_tree_built 1
read_constraints

# Extract this corner's wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/mtr_$corner.spef
read_spef $views_dir/mtr_$corner.spef

# Write the timing model
write_timing_model -corner $corner -library_name mtr_$corner $views_dir/mtr_$corner.lib
puts [format "Views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the abstract once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/mtr.lef
}
