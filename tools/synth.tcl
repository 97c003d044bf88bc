# Hemipode-MTR synthesis

set root [file normalize [file join [file dirname [info script]] ..]]
lassign $argv out threads rtl_dir
if {$out eq ""} { set out $root/build/synth }
if {$threads eq ""} { set threads 4 }
if {$rtl_dir eq ""} { set rtl_dir $root/rtl }
file mkdir $out
set started [clock milliseconds]
set_thread_count $threads

# Read the SS libraries
# They come in the order that the Makefile gives: LVT first, because the first library sets the units, and
# the SRAM last, because its Liberty is in ns and pF. Synthesis mixes the three flavours by slack, flops
# included.
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}

# Bar cells
# Every flop needs a scan twin for the swap to SDFH after the floorplan, which rules out the x4 flops
# with a Q output. DFFASRHQN stays for the reset synchronizers, which are not on the chains. The xp and
# x1p cells are barred as in the platform, to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# Read the RTL
set sources [list $rtl_dir/mtr_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ni $sources} { lappend sources $file }
}
read_rtl -top mtr $sources

# Keep every register as written
# Registers keep their names and stored polarity and are never merged, so that the sign-off check against
# the RTL and the scan swap find every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name cells by unit
# Logic is still optimised across module borders, and each cell is then named after the unit that holds it.
set_keep_hierarchy -all -across

# Read the functional constraints
# FUNC_SDC names the grade's file, which sources the interface constraints beside it.
set sdc $root/constraints/mtr_func.sdc
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} { set sdc $::env(FUNC_SDC) }
read_sdc -read_dir /opt/signoff $sdc

# Synthesize
# High effort builds twice and keeps the better netlist, which on this design cut both the estimated miss
# and the area for about twenty seconds more.
synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells_by_module.txt
write_netlist -flat -paths $out/mtr.v
write_register_record -flat $out/registers.tsv

# Count cells by unit
# Flops that take part in scan are costed as SDFHx1 (0.365 um2) against DFFHQNx1 (0.292), and each SRAM by
# its outline of 8.36 x 33.6 um.
set units {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set unit top
  if {[regexp {^([^./]+)[./]} $name -> unit]} { regsub {\[[0-9]+\]$} $unit {[*]} unit }
  set type [get_property $cell ref_name]
  set area [get_property $cell area]
  set flop 0
  if {[regexp {^DFF[HL]QN} $type]} {
    set flop 1
    set area [expr {$area + 0.365 - 0.292}]
  } elseif {[regexp {^DFF} $type]} {
    set flop 1
  } elseif {$type eq "fakeregfile_128x64"} {
    set area [expr {8.36 * 33.6}]
  }
  if {$unit ni $units} {
    lappend units $unit
    set cells($unit) 0
    set flops($unit) 0
    set scan_area($unit) 0.0
  }
  incr cells($unit)
  incr flops($unit) $flop
  set scan_area($unit) [expr {$scan_area($unit) + $area}]
}

# Write the unit table
set table [open $out/units.txt w]
puts $table [format "%-16s %8s %8s %12s" unit cells flops scan_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort $units] {
  puts $table [format "%-16s %8d %8d %12.1f" $unit $cells($unit) $flops($unit) $scan_area($unit)]
  incr total_cells $cells($unit)
  incr total_flops $flops($unit)
  set total_area [expr {$total_area + $scan_area($unit)}]
}
puts $table [format "%-16s %8d %8d %12.1f" total $total_cells $total_flops $total_area]
puts $table ""
puts $table [format "worst setup slack at SS: %.1f ps" [worst_slack -max]]
puts $table [format "run time: %.1f s on %d threads" [expr {([clock milliseconds] - $started) / 1000.0}] $threads]
close $table
puts [format "synthesis: %d cells, %d flops, %.0f um2 with scan flops and SRAMs, in %s" $total_cells $total_flops $total_area $out]
