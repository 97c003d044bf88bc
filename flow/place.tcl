# Placement

set flow_dir [file dirname [file normalize [info script]]]
set ::env(LAYOUT_INPUT) $::env(LAYOUT_DIR)/2_floorplan.odb
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# Place for timing, the clock tree still ideal
set placement_density [setting placement_density 0.62]
global_placement -timing_driven -density $placement_density

# Stitch the chains on the placed flops
stitch_scan_chains $layout_dir/scan_chains.txt
buffer_scan_enable
global_connect

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
global_connect

# Repair setup on the placement where the grade asks for it, aiming at the given slack
# The clocks are still ideal. A grade whose period leaves little to spare starts the tree with margin in
# hand, where the 900 MHz grade repairs setup only once the tree is built.
set place_setup_margin [setting place_setup_margin ""]
if {$place_setup_margin ne ""} {
  repair_timing -setup -setup_margin $place_setup_margin
  global_connect
}
detailed_placement
check_placement -verbose

# Stop on unconnected supply pins
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[lsearch {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are unconnected"
}

# Save the stage
write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
write_verilog -remove_cells $tap_cell $layout_dir/3_place.v

# Report setup at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  > $layout_dir/reports/3_place_paths.rpt
report_wns
report_tns
report_design_area

# Stop on endpoints that no constraint reaches
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "unconstrained endpoints after placement"
}
