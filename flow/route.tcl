# Routing

set flow_dir [file dirname [file normalize [info script]]]
set ::env(LAYOUT_INPUT) $::env(LAYOUT_DIR)/4_cts.odb
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_constraints
add_sram_hold_margin

# Derate the routing layers
# M2 gives up half its tracks to pin access, and the upper layers keep room
# for the crossbar on M5 and M7 and the header bus on M6.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Route globally
global_route -congestion_report_file $layout_dir/reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_groute

# Repair on the global routes
# Slew is repaired 5% inside its limit, because sign-off's extraction read
# 3% more slew than this estimate on a branch of the scan-enable tree. Hold is
# repaired to 10 ps here, since detailed routing takes about 2 ps off it.
global_route -start_incremental
if {[setting repair_scan_enable_tree 0]} {
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin 5
if {[setting repair_scan_enable_tree 0]} {
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup {*}[setup_margin_args route_setup_margin]
repair_hold 10
if {[setup_margin_args route_setup_after_hold] ne ""} {
  repair_timing -setup {*}[setup_margin_args route_setup_after_hold]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_groute_repaired

# Stop short of detailed routing when timing is far off
# A miss of more than 2% of the period is not closed by the router, so it is
# sent back to placement instead.
set setup_floor [expr {-0.02 * [get_property [get_clocks clk] period]}]
if {[sta::worst_slack -max -corner ss] < $setup_floor || [sta::worst_slack -min -corner ff] < -5} {
  error "timing after global routing is too far off to route in detail"
}
write_db $layout_dir/5_1_groute.odb

# Check antennas
# The technology LEF has no antenna rules and the kit has no diode, so only
# the router's bridges could cure a violation.
repair_antennas -jumper_only
check_antennas -report_file $layout_dir/reports/5_route_antennas.rpt

# Route in detail
detailed_route -output_drc $layout_dir/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
finish_routes

# Repair on extracted wires
# Hold is kept 8 ps past the constraint. Sign-off's extraction reads about
# 1 ps less, and a block's hold reads 4 to 6 ps worse once the chip is timed
# flat, so the margin belongs here and not at the top.
repair_extracted $platform/rcx_patterns.rules 8
report_stage 5_route

# Route again the nets of any violation left
# A marker that the router gave up on sits at an SRAM pin, between the pin's
# neighbours and the macro's own supply shapes on M4. The nets of the marker
# and of the macro's pins within 1 um of it lose their wires and are routed
# afresh around the rest, which stays fixed, so their pin access can change
# order.
set violations [count_route_violations $layout_dir/reports/5_route_check.rpt]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  set file [open $layout_dir/reports/5_route_check.rpt]
  set markers [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $file]]
  close $file
  set names {}
  foreach {match sources x1 y1 x2 y2} $markers {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend names $name
      } elseif {[regexp {^inst:(.*)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
          continue
        }
        set low [expr {round(($y1 - 1.0) * $micron)}]
        set high [expr {round(($y2 + 1.0) * $micron)}]
        foreach iterm [$inst getITerms] {
          set box [$iterm getBBox]
          if {[$iterm getNet] ne "NULL" && [$box yMax] >= $low && [$box yMin] <= $high} {
            lappend names [[$iterm getNet] getName]
          }
        }
      }
    }
  }
  global_route -start_incremental
  set rerouted 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  global_route -end_incremental
  puts "Route: round $round, $violations violations, $rerouted nets routed again"
  detailed_route -output_drc $layout_dir/reports/5_route_drc_$round.rpt -droute_end_iter 64 -verbose 1
  finish_routes
  set violations [count_route_violations $layout_dir/reports/5_route_check.rpt]
}
if {$violations > 0} {
  error "$violations routing violations remain"
}

# Fill the rows
# Decap cells carry M1 shapes that could meet the wires, so only plain
# fillers go in after routing.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Save the stage
write_db $layout_dir/5_route.odb
write_def $layout_dir/5_route.def
