# Tick period ECO on the released layout

set flow_dir [file dirname [file normalize [info script]]]
set ::env(LAYOUT_INPUT) $::env(START_DB)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_constraints
add_sram_hold_margin
keep_port_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(PATCH)

# Route the start globally
# The incremental router needs the global routes of every net before the netlist changes.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)
}
report_stage 7_start

# Index the start registers by RTL name
# A register's instance name carries the synthesis cell type after a dollar sign, and its brackets are
# escaped in the database.
array set register {}
set start_count 0
foreach inst [$block getInsts] {
  incr start_count
  set name [string map {\\ {}} [$inst getName]]
  set dollar [string first \$ $name]
  if {$dollar > 0 && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set register([string range $name 0 [expr {$dollar - 1}]]) $inst
  }
}
puts "ECO: start has $start_count instances, [array size register] of them registers"

array set is_start {}
foreach inst [$block getInsts] {
  set is_start([$inst getName]) 1
}
array set start_net {}
foreach net [$block getNets] {
  set start_net([$net getName]) 1
}

# Take out the fillers and lock the start cells
# Every repair below then places only new cells, on free sites. The start's fillers go back under their
# own names at the end, except where a new cell stands.
set start_fillers {}
set start_status {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    lappend start_fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    lappend start_status [list $inst [$inst getPlacementStatus]]
  }
}
remove_fillers
set start_location [dict create]
foreach item $start_status {
  set inst [lindex $item 0]
  dict set start_location [$inst getName] [$inst getLocation]
  $inst setPlacementStatus LOCKED
}
puts "ECO: [llength $start_fillers] fillers taken out, [llength $start_status] start cells locked"

proc register_of {name} {
  if {![info exists ::register($name)]} {
    error "ECO: no start register $name"
  }
  return $::register($name)
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Map the patch's ports to the start
# Inputs read a start register's QN or the net at its D pin. Each output replaces the net at a register's D
# pin, so that the start logic ahead of the register becomes an input of the patch.
set port_map {
  core_reset_qn       {u_core_reset_sync.second_stage QN}
  ring_reset_qn       {u_ring_reset_in_core_sync.second_stage QN}
  request_qn          {u_request_sync.second_stage QN}
  request_masked_qn   {u_ring_access.request_masked QN}
  core_running_qn     {u_timebase.core_running QN}
  prescaler_qn        {u_timebase.prescaler QN 6}
  tick_qn             {u_timebase.tick QN 16}
  state_qn            {u_ring_access.state QN 3}
  stale_qn            {u_ring_access.stale QN}
  write_qn            {u_ring_access.write QN}
  index4_qn           {u_ring_access.index[4] QN}
  data_qn             {u_ring_access.data QN 64}
  space_qn            {u_ring_node.access_space QN}
  access_index_qn     {u_ring_node.access_index QN 10}
  acknowledge_qn      {u_ring_access.acknowledge QN}
  freeze_qn           {u_ring_access.freeze QN}
  status_qn           {u_ring_access.access_status QN 2}
  read_data_qn        {u_ring_access.access_read_data QN 64}
  prescaler_next      {u_timebase.prescaler D 6}
  state_next          {u_ring_access.state D 3}
  acknowledge_next    {u_ring_access.acknowledge D}
  freeze_next         {u_ring_access.freeze D}
  status_next         {u_ring_access.access_status D 2}
  read_data_next      {u_ring_access.access_read_data D 64}
  prescaler_patched   {u_timebase.prescaler D 6}
  state_patched       {u_ring_access.state D 3}
  acknowledge_patched {u_ring_access.acknowledge D}
  freeze_patched      {u_ring_access.freeze D}
  status_patched      {u_ring_access.access_status D 2}
  read_data_patched   {u_ring_access.access_read_data D 64}
}

array set port_target {}
foreach {port target} $port_map {
  lassign $target base pin width
  if {$width eq ""} {
    set port_target($port) [list [register_of $base] $pin]
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      set port_target($port\[$bit\]) [list [register_of $base\[$bit\]] $pin]
    }
  }
}
foreach port $patch_ports {
  lassign $port name direction
  if {$name ne "clk" && ![info exists port_target($name)]} {
    error "ECO: patch port $name has no place in the start"
  }
}

# Resolve the patch's port nets
# An input takes the start net, and an output a new net that goes to the register's D pin in place of the
# start net.
array set net_of {}
set touched {}
set patched {}
foreach port $patch_ports {
  lassign $port name direction
  if {$name eq "clk"} {
    continue
  }
  lassign $port_target($name) inst pin
  if {$direction eq "input"} {
    set net_of($name) [pin_net $inst $pin]
    lappend touched $net_of($name)
  } else {
    set net_of($name) [odb::dbNet_create $block eco_[$inst getName]]
    lappend patched [list $inst $net_of($name)]
  }
}
foreach item $patched {
  lassign $item inst net
  set d [$inst findITerm D]
  $d disconnect
  $d connect $net
}
puts "ECO: [llength $patched] start registers take their next state from the patch"

# Create the patch cells
# Flops become scan flops of the same drive and flavour. The patch's cells are named after the timebase,
# which holds its registers.
array set is_new {}
set new_insts {}
set new_flops {}
foreach cell $patch_cells {
  lassign $cell name master pins
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    set master SDFHx${drive}_ASAP7_75t_$flavour
    set inst_name u_timebase.[string map {\[ \\[ \] \\]} $name]
  } else {
    set inst_name u_timebase.tick_period_patch$name
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $inst_name of $master"
  }
  set is_new($inst_name) 1
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    if {$pin eq "CLK"} {
      lappend new_flops $inst
      continue
    }
    if {![info exists net_of($net_name)]} {
      set net_of($net_name) [odb::dbNet_create $block eco_tick_period$net_name]
    }
    [$inst findITerm $pin] connect $net_of($net_name)
  }
}
puts "ECO: [llength $new_insts] cells added, [llength $new_flops] of them flops"

# Seed the placement at the mean of the placed cells that each new cell meets
proc neighbour_centroid {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Each cell that drives a register's D pin is pinned beside that register, so that the start logic's late
# next state reaches the register through one gate and no detour.
array set pinned {}
foreach item $patched {
  lassign $item flop net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $driver setLocation {*}[$flop getLocation]
      $driver setPlacementStatus PLACED
      set pinned([$driver getName]) 1
    }
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_insts {
    if {[info exists pinned([$inst getName])]} {
      continue
    }
    set centroid [neighbour_centroid $inst]
    if {$centroid ne {}} {
      $inst setLocation {*}$centroid
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "ECO: [$inst getName] meets no placed cell"
  }
}
puts "ECO: [array size pinned] cells pinned beside their registers"

# Hang the new flops on the clock leaf and scan enable of the nearest timebase flop
# These leaves come straight from the clock tree, never through a bank's clock gate.
set timebase_flops {}
foreach name [array names register u_timebase.*] {
  lappend timebase_flops $register($name)
}
proc nearest_of {insts x y} {
  set best ""
  set best_distance 1e30
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set neighbour [nearest_of $timebase_flops $x $y]
  [$flop findITerm CLK] connect [pin_net $neighbour CLK]
  lappend touched [pin_net $neighbour CLK]
}

# Give a leaf that took more than a few new flops a twin buffer for them
# On the RTL with the mended ring access 30 of the 32 flops joined one leaf, which then drove 56 loads and
# missed sign-off's clock slew limit at TT (60.3 ps against 60). The twin is the leaf's own buffer cell,
# driven from the same net as the leaf, at the new flops' centre, so the released leaf keeps its load and the
# new flops arrive as its flops do. The twin and its net take the names of the leaf's buffer and net with a
# suffix, so that no cell and net share a name in the netlist.
set leaf_limit 8
array set new_on_leaf {}
foreach flop $new_flops {
  lappend new_on_leaf([[[$flop findITerm CLK] getNet] getName]) $flop
}
foreach leaf_name [lsort [array names new_on_leaf]] {
  set flops $new_on_leaf($leaf_name)
  if {[llength $flops] <= $leaf_limit} {
    continue
  }
  set leaf_net [$block findNet $leaf_name]
  set driver [$leaf_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO: clock net $leaf_name has no driver"
  }
  set leaf_buffer [$driver getInst]
  set master [$leaf_buffer getMaster]
  set input_net [[$leaf_buffer findITerm A] getNet]
  set twin [odb::dbInst_create $block $master [$leaf_buffer getName]_tick_period]
  set twin_net [odb::dbNet_create $block ${leaf_name}_tick_period]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $input_net
  [$twin findITerm Y] connect $twin_net
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    [$flop findITerm CLK] connect $twin_net
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $twin setLocation [expr {round($sum_x / [llength $flops])}] [expr {round($sum_y / [llength $flops])}]
  $twin setPlacementStatus PLACED
  set is_new([$twin getName]) 1
  lappend new_insts $twin
  lappend touched $input_net $twin_net
  puts "ECO: [llength $flops] new flops on a twin of [$leaf_buffer getName] ([$master getName]), off $leaf_name"
}

# Give the new flops a scan-enable buffer of their own
# The scan-enable leaves are sized for the flops they drive, and 32 more loads took a leaf past its slew
# limit. The buffer is driven from the leaf of the timebase flop nearest the new flops.
set sum_x 0.0
set sum_y 0.0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set flops_x [expr {round($sum_x / [llength $new_flops])}]
set flops_y [expr {round($sum_y / [llength $new_flops])}]
set neighbour [nearest_of $timebase_flops $flops_x $flops_y]
set scan_enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] \
  u_timebase.tick_period_patch_scan_enable]
set is_new([$scan_enable_buffer getName]) 1
lappend new_insts $scan_enable_buffer
set scan_enable_net [odb::dbNet_create $block eco_tick_period_scan_enable]
[$scan_enable_buffer findITerm A] connect [pin_net $neighbour SE]
[$scan_enable_buffer findITerm Y] connect $scan_enable_net
lappend touched [pin_net $neighbour SE]
foreach flop $new_flops {
  [$flop findITerm SE] connect $scan_enable_net
}
$scan_enable_buffer setLocation $flops_x $flops_y
$scan_enable_buffer setPlacementStatus PLACED

# Place the new cells on the nearest free sites
detailed_placement
puts "ECO: patch placed"

# Stitch the new flops into the nearest chain
# They go in as one run after the nearest timebase flop that has a successor, in the order of a walk from
# flop to nearest flop. The successor's SI takes the last new flop's QN.
set chains {}
set file [open $::env(START_CHAINS)]
foreach line [split [string trim [read $file]] \n] {
  lappend chains [lindex $line 0] [lindex $line 1]
}
close $file
set sum_x 0.0
set sum_y 0.0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set flops_x [expr {$sum_x / [llength $new_flops]}]
set flops_y [expr {$sum_y / [llength $new_flops]}]
set anchor_index -1
set best_distance 1e30
set chain_length [expr {[llength $chains] / 2}]
for {set index 0} {$index < $chain_length - 1} {incr index} {
  set chain [lindex $chains [expr {2 * $index}]]
  set name [lindex $chains [expr {2 * $index + 1}]]
  if {[lindex $chains [expr {2 * $index + 2}]] ne $chain || ![string match u_timebase.* $name]} {
    continue
  }
  lassign [[$block findInst $name] getLocation] x y
  set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
  if {$distance < $best_distance} {
    set anchor_index $index
    set best_distance $distance
  }
}
if {$anchor_index < 0} {
  error "ECO: no timebase flop with a successor on a chain"
}
set anchor_chain [lindex $chains [expr {2 * $anchor_index}]]
set anchor [$block findInst [lindex $chains [expr {2 * $anchor_index + 1}]]]
set successor [$block findInst [lindex $chains [expr {2 * $anchor_index + 3}]]]

set order {}
set left $new_flops
set current $anchor
while {[llength $left] > 0} {
  lassign [$current getLocation] x y
  set current [nearest_of $left $x $y]
  lappend order $current
  set left [lsearch -all -inline -not -exact $left $current]
}
set successor_si [$successor findITerm SI]
set scan_net [$successor_si getNet]
lappend touched $scan_net
$successor_si disconnect
foreach flop $order {
  [$flop findITerm SI] connect $scan_net
  set scan_net [pin_net $flop QN]
}
$successor_si connect $scan_net
puts "ECO: [llength $order] flops join chain $anchor_chain after [$anchor getName]"

set file [open $layout_dir/scan_chains.txt w]
for {set index 0} {$index < $chain_length} {incr index} {
  puts $file "[lindex $chains [expr {2 * $index}]] [lindex $chains [expr {2 * $index + 1}]]"
  if {$index == $anchor_index} {
    foreach flop $order {
      puts $file "$anchor_chain [$flop getName]"
    }
  }
}
close $file

# Connect supplies
global_connect

# Protect the start
# Repair may size and buffer only new cells and the start nets that the patch joined.
set touched_names [lsort -unique [lmap net $touched {$net getName}]]
foreach inst [$block getInsts] {
  if {[info exists is_start([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[info exists start_net([$net getName])] && ![$net isSpecial]
      && [lsearch -exact -sorted $touched_names [$net getName]] < 0} {
    $net setDoNotTouch 1
  }
}

# Route the changed nets
# Every other net keeps its wires. Routing the patch takes seconds, so timing is judged on extracted wires.
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
finish_routes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/7_eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/7_eco_routed.spef
}
report_stage 7_eco_routed

# Swap the threshold voltage on the start logic next to the patch
# The start logic's next state now passes one more gate, the registers that the patch reads carry more load,
# and leakage recovery had given these paths up to a floor of slack. Cells in the fan-in of the patched
# registers, and within three gates after a start net that the patch joined, may change flavour, which keeps
# their footprint, pins and wires.
set cone {}
set frontier {}
foreach item $patched {
  lassign $item flop net
  foreach port [array names port_target *_next*] {
    if {[lindex $port_target($port) 0] eq $flop} {
      lappend frontier $net_of($port)
    }
  }
}
array set seen {}
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![info exists is_start([$inst getName])] || [regexp {^(SDF|DFF|ICG|fakeregfile)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend frontier [$input getNet]
      }
    }
  }
}
set frontier [lsort -unique $touched]
for {set level 0} {$level < 3} {incr level} {
  set next_frontier {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![info exists is_start([$inst getName])]
          || [regexp {^(SDF|DFF|ICG|fakeregfile)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend cone $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next_frontier [$output getNet]
        }
      }
    }
  }
  set frontier $next_frontier
}
foreach item $patched {
  lappend cone [lindex $item 0]
}
foreach net [lsort -unique $touched] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [info exists is_start([[$iterm getInst] getName])]} {
      lappend cone [$iterm getInst]
    }
  }
}
set cone [lsort -unique $cone]

# Open the cone to flavour swaps
# Locked cells are not sized at all, so the cone is unlocked for the swap, which moves nothing.
proc swap_cone_flavours {margin} {
  foreach inst $::cone {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
  repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $margin
  foreach inst $::cone {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
swap_cone_flavours 0
puts "ECO: [llength $cone] start cells next to the patch were open to flavour swaps"
report_stage 7_eco_swapped

# Repair the new cells on extracted wires, holding hold 8 ps past the constraint as the flow does
repair_extracted $platform/rcx_patterns.rules 8

# Swap flavours again on what the repair left
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/7_eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/7_eco_routed.spef
}
swap_cone_flavours 3
set violations [count_route_violations $layout_dir/reports/7_eco_check.rpt]
if {$violations > 0} {
  error "$violations routing violations after the ECO's detailed routing"
}
report_stage 7_eco_repaired

# Unlock the start and put back its fillers where no new cell stands
remove_fillers
foreach item $start_status {
  lassign $item inst status
  $inst setPlacementStatus $status
}
set occupied {}
foreach inst [$block getInsts] {
  if {[info exists is_start([$inst getName])]} {
    continue
  }
  set box [$inst getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set occupied_row {}
foreach box $occupied {
  lassign $box left bottom right top
  lappend occupied_row([expr {$bottom / $row_height}]) [list $left $right]
}
set restored 0
set covered {}
foreach filler $start_fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set free 1
  set row [expr {$y / $row_height}]
  if {[info exists occupied_row($row)]} {
    foreach span $occupied_row($row) {
      lassign $span left right
      if {$x < $right && $x_max > $left} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    lappend covered $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: filler $name cannot go back, since another instance holds the name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
puts "ECO: $restored fillers put back, [llength $covered] covered by new cells"
set file [open $layout_dir/reports/7_eco_fillers.txt w]
puts $file [join [lsort -dictionary $covered] \n]
close $file

# Check that no start cell moved
set moved 0
foreach item $start_status {
  lassign $item inst status
  if {[$inst getLocation] ne [dict get $start_location [$inst getName]]} {
    incr moved
    puts "ECO: [$inst getName] moved"
  }
}
if {$moved > 0} {
  error "ECO: $moved start cells moved"
}

# Check and save
set wiring_faults [count_wiring_faults]
set violations [count_route_violations $layout_dir/reports/7_eco_final_drc.rpt]
puts "ECO: $wiring_faults wiring faults, $violations routing violations"
write_db $layout_dir/7_eco.odb
write_def $layout_dir/7_eco.def
write_verilog -remove_cells [list $tap_cell FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*] $layout_dir/7_eco.v
write_sdc $layout_dir/7_eco.sdc

# Extract and time both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/7_eco.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/7_eco.spef
}
report_stage 7_eco

# Report the change
set added 0
set flavours {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[info exists is_start($name)] || [string match FILLER* $master]} {
    continue
  }
  incr added
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour
  dict incr flavours $flavour
}
set report $layout_dir/reports/7_eco_change.rpt
set file [open $report w]
puts $file "cells added $added (patch [llength $new_insts], repair [expr {$added - [llength $new_insts]}])"
puts $file "added by flavour $flavours"
puts $file "registers patched [llength $patched]"
puts $file "flops on chain $anchor_chain after [$anchor getName]: [llength $order]"
puts $file "fillers covered [llength $covered], put back $restored"
puts $file "wiring faults $wiring_faults"
puts $file "routing violations $violations"
close $file
puts "ECO: $added cells added, by flavour $flavours"

if {$wiring_faults > 0 || $violations > 0} {
  error "$wiring_faults wiring faults and $violations routing violations after the ECO"
}
