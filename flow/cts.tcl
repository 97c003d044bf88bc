# Clock trees

set flow_dir [file dirname [file normalize [info script]]]
set ::env(LAYOUT_INPUT) $::env(LAYOUT_DIR)/3_place.odb
source $flow_dir/corners.tcl
read_constraints

set block [ord::get_db_block]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L

# Buffer the inputs
# No input may meet logic directly at sign-off. The fixed header flops are
# opened to the edit meanwhile, as one of them takes scan_in[0], and the
# buffers of the header inputs join the fenced column of their first stage.
set header_group [$block findGroup header_west]
set fixed_flops {}
foreach inst [$header_group getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend fixed_flops $inst
  }
}
keep_port_buffers
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# Keep each input pin on buffers alone
# Rebuffering in placement left three reset-synchronizer pins on the rst_n
# pin's own net beside a buffer, and buffer_ports leaves such a pin as it is.
# A pin that meets anything but buffers and inverters gets a buffer in front
# of all its loads, and the nets from the pins to their buffers are fixed from
# here on. The scan_en pin already drives the roots of its own tree.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [get_clocks -quiet [$bterm getName]] ne ""} {
    continue
  }
  set logic_loads 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[[$iterm getInst] getMaster] getName]]} {
      incr logic_loads
    }
  }
  if {$logic_loads > 0} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name [$bterm getName]_input
    puts "Clock trees: buffer put in front of the loads of [$bterm getName]"
  }
  set_dont_touch [get_nets [[$bterm getNet] getName]]
  incr port_nets
}
puts "Clock trees: $port_nets input nets fixed between pin and buffer"
foreach inst $fixed_flops {
  $inst setDoNotTouch 1
}
foreach bterm [$block getBTerms] {
  if {[string match hdr_in_* [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      $header_group addInst [$iterm getInst]
    }
  }
}

# Buffer the outputs that gates drive
# The valid outputs are forced low by their reset through a gate, so they
# get a buffer between that gate and the pin. Outputs of registers, and of
# the inverters behind the scan flops' QN, stay as they are.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[$master isSequential] || [regexp {^(BUF|INV)} [$master getName]]} {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]_out
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${name}_buffer -net_name $name
  puts "Ports: [$bterm getName] buffered behind [[$driver getInst] getName]"
}

# Take the SRAM clock pins off the clock
# The tree builder would put them on a tree of their own that arrives well
# ahead of the registers, so they are hung on the register tree afterwards.
set set_aside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne "clk"} {
      error "[$inst getName]/$pin is on [[$iterm getNet] getName], not on clk"
    }
    $iterm disconnect
    incr set_aside
  }
}
puts "Clock trees: $set_aside SRAM clock pins set aside"

# Build both trees
# The skew bound keeps the port registers within 30 ps of the mean arrival,
# the sign-off window, and stops the builder from spending skew on paths.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -no_inverters -max_skew 30
report_cts -out_file $layout_dir/reports/4_cts_tree.rpt

# Average the late clock arrival at a clock's registers
proc mean_latency {clock} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay the ring tree to the core tree
# While shifting, both clocks come in phase from the tester, so the chain that
# ends in the ring segment and the ring crossings are timed against the core
# tree. Buffers at the ring root bring the ring registers up to the core
# registers' mean arrival at ss.
estimate_parasitics -placement
set core_latency [mean_latency clk]
set ring_latency [mean_latency ring_clk]
set ring_root [[[$block findBTerm ring_clk] getNet] getName]
set delay_buffers 0
while {$core_latency - $ring_latency > 12} {
  set buffer [insert_buffer -net $ring_root -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ring_clk_delay_buffer -net_name ring_clk_delay]
  set_dont_touch $buffer
  incr delay_buffers
  estimate_parasitics -placement
  set ring_latency [mean_latency ring_clk]
}
puts [format "Clock trees: %d buffers at the ring root, ring registers at %.1f ps against %.1f ps for clk" \
  $delay_buffers $ring_latency $core_latency]

# Check that a clock net reaches the port through buffers alone
proc on_free_clock {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Find the leaves of the free clock
# Leaves behind the bank clock gates are skipped, as the SRAMs run on the
# free clock.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[on_free_clock $net clk]} {
    lassign [$driver getAvgXY] found x y
    dict set leaves [$net getName] [list [$driver getInst] $x $y]
  }
}

# Give each SRAM a clock buffer of its own
# Both clock pins of an SRAM load 50 fF, more than a whole leaf, so each SRAM
# gets a strong buffer fed from the tree three levels above the nearest leaf.
# The SRAM is then clocked a little ahead of its registers, which eases hold
# at its inputs and setup on its read data.
set sram_buffer BUFx16f_ASAP7_75t_L
set sram_levels 3
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set iterms [list [$inst findITerm rclk] [$inst findITerm wclk]]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set best inf
  dict for {name leaf} $leaves {
    lassign $leaf leaf_buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf_buffer
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the free clock found for [$inst getName]"
  }

  # Stand the buffer 3 um out from the pin edge
  set box [$inst getBBox]
  set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set x [expr {$pin_x + $outward * 3 * $dbu}]
  set name [string map {. _ \\ "" [ "" ] ""} [$inst getName]]_clock
  set feed [[$nearest findITerm A] getNet]
  for {set level 1} {$level < $sram_levels} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] ${name}_buffer]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block $name]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf_net
  foreach iterm $iterms {
    $iterm connect $leaf_net
  }
  puts [format "Clock trees: %s clocked by %s from %s, %d levels above %s (%.1f um away)" [$inst getName] \
    $name [$feed getName] $level [$nearest getName] [expr {$best / double($dbu)}]]
}
global_connect

# Time the ports against the built tree
set ::clock_tree_built 1
read_constraints
add_sram_hold_margin
estimate_parasitics -placement
report_stage 4_cts_tree

# Repair setup, then hold
# A grade may aim setup repair at a margin, and repair setup again once hold is repaired, since hold repair
# spends setup slack down to zero on paths that have both a long and a short branch into one register.
repair_timing -setup {*}[setup_margin_args cts_setup_margin]
repair_hold 5
if {[setup_margin_args cts_setup_after_hold] ne ""} {
  repair_timing -setup {*}[setup_margin_args cts_setup_after_hold]
}

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts
report_clock_latency -corner ss >> $layout_dir/reports/4_cts.rpt
report_clock_latency -corner ff >> $layout_dir/reports/4_cts.rpt

# Save the stage
write_db $layout_dir/4_cts.odb
write_def $layout_dir/4_cts.def
