# Scan insertion

# Synchronizer flops stay out of the chains
set scan_exclude_patterns {u_*_sync.* u_*_reset_to_*.*}
set scan_chains 16
set scan_leaf_fanout 40
set scan_branch_fanout 20
set buffer_cell BUFx4_ASAP7_75t_R
set lockup_cell DLLx1_ASAP7_75t_R

# Map a flop to its scan twin
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(.*)$} $master_name -> flavour]} {
    return SDFHx4_ASAP7_75t_$flavour
  }
  return ""
}

# Match the synchronizer patterns
proc scan_excluded {inst} {
  foreach pattern $::scan_exclude_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Get the net on a pin
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {inst pin} {
  set net [net_of $inst $pin]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [net_of $source CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [net_of $source A]
    } else {
      break
    }
  }
  return ""
}

# Swap flops for scan flops
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set kept 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFFL|SDFL)} $master_name]} {
      error "falling-edge flop [$inst getName] has no place in the chains"
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      continue
    }
    if {[scan_excluded $inst]} {
      incr kept
      continue
    }

    # Recreate the instance, as the scan flop has more pins
    set name [$inst getName]
    set clock_net [net_of $inst CLK]
    set data_net [net_of $inst D]
    set output_pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    set output_net [net_of $inst $output_pin]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $data_net

    # A flop with Q gets an inverter behind QN to keep the data polarity
    if {$output_pin eq "QN"} {
      [$flop findITerm QN] connect $output_net
    } else {
      set inverted_net [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $inverted_net
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${name}_q]
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect $output_net
      incr inverted
    }
    incr swapped
  }
  puts "Scan: $swapped flops swapped for scan flops ($inverted with an output inverter), $kept synchronizer flops kept"
}

# Move a pin to a net, lifting the dont-touch of a fixed header flop meanwhile
proc join_pin {iterm net} {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $touch
}

# Cut a list of pins into groups of at most limit by halving along the longer side
proc split_by_location {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $pin]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 $half-1] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

# Buffer a net level by level, each buffer at the middle of its loads
proc buffer_net_by_location {net limit level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::buffer_cell]
  set name [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set count 0
  foreach group [split_by_location $loads $limit] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    # Name the buffer apart from its net, or the parasitics reader takes the net's nodes for the buffer's pins.
    set buffer [odb::dbInst_create $block $master ${name}_${level}_${count}_buffer]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_${level}_$count]
    foreach iterm $group {
      join_pin $iterm $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    incr count
  }
  return $count
}

# Order flops up the west half of a stripe and down its east half
proc stripe_order {flops} {
  set by_x {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend by_x [list $x $y $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach entry [lsort -integer -index 1 [lrange $by_x 0 $half-1]] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -integer -decreasing -index 1 [lrange $by_x $half end]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Get a port's net, making one if needed
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Get an output's net, making one if needed
proc output_net {inst pin} {
  set net [net_of $inst $pin]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# Stitch the chains by location
proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Sort scan flops by clock
  set core_flops {}
  set ring_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set source [clock_source $inst CLK]
    switch -- $source {
      clk {lappend core_flops $inst}
      ring_clk {lappend ring_flops $inst}
      default {error "scan flop [$inst getName] is clocked from '$source'"}
    }
  }

  # Share the flops out evenly, the ring segment on the chain nearest to it
  set chains $::scan_chains
  set total [expr {[llength $core_flops] + [llength $ring_flops]}]
  set ring_x 0
  foreach flop $ring_flops {
    set ring_x [expr {$ring_x + [lindex [$flop getLocation] 0]}]
  }
  set ring_x [expr {$ring_x / max(1, [llength $ring_flops])}]
  set ring_chain 0
  set nearest inf
  for {set chain 0} {$chain < $chains} {incr chain} {
    set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {abs($pin_x - $ring_x) < $nearest} {
      set nearest [expr {abs($pin_x - $ring_x)}]
      set ring_chain $chain
    }
  }

  # Cut the core flops into stripes from west to east
  set by_x {}
  foreach flop $core_flops {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $by_x] {
    lappend sorted [lindex $entry 1]
  }
  set scan_enable [port_net scan_en]
  set next 0
  set lengths {}
  set listing [open $chain_file w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set core_count [expr {$chain == $ring_chain ? $length - [llength $ring_flops] : $length}]
    set order [stripe_order [lrange $sorted $next [expr {$next + $core_count - 1}]]]
    incr next $core_count

    # Hang the ring flops behind a lockup latch on the last core flop's clock
    if {$chain == $ring_chain && [llength $ring_flops] > 0} {
      set latch [odb::dbInst_create $block [$db findMaster $::lockup_cell] scan_lockup_$chain]
      set last [lindex $order end]
      lassign [[lindex $ring_flops 0] getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [net_of $last CLK]
      lappend order $latch
      set ring_order {}
      foreach flop $ring_flops {
        lassign [$flop getLocation] x y
        lappend ring_order [list $x $flop]
      }
      foreach entry [lsort -integer -index 0 $ring_order] {
        lappend order [lindex $entry 1]
      }
    }

    # Chain SI to the previous QN, from scan_in to scan_out
    set previous [port_net "scan_in\[$chain\]"]
    set flops 0
    foreach inst $order {
      puts $listing "$chain [$inst getName]"
      if {[$inst findITerm SI] ne "NULL"} {
        join_pin [$inst findITerm SI] $previous
        join_pin [$inst findITerm SE] $scan_enable
        set previous [output_net $inst QN]
        incr flops
      } else {
        [$inst findITerm D] connect $previous
        set previous [output_net $inst Q]
      }
    }
    cut_tie_and_drive "scan_out\[$chain\]" $previous
    lappend lengths $flops
  }
  close $listing

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "Scan chains: $lengths"
  puts [format "Scan chains: %d flops in %d chains, %d to %d long (%.1f%% apart), ring segment of %d on chain %d" \
    $total $chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] \
    [llength $ring_flops] $ring_chain]
}

# Drive a scan output from its chain in place of the RTL's constant
proc cut_tie_and_drive {port chain_net} {
  set block [ord::get_db_block]
  set net [port_net $port]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    $driver disconnect
    remove_if_unloaded $inst
  }
  set buffer_name [string map {[ _ ] {}} [$net getName]]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_cell] $buffer_name]
  set pin_box [[$block findBTerm $port] getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $net
}

# Remove a cell whose outputs drive nothing, and its tie cells after it
proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_if_unloaded [$driver getInst]
    }
  }
}

# Give scan_en its own buffer tree
proc buffer_scan_enable {} {
  set net [port_net scan_en]
  set level 0
  set loads [llength [$net getITerms]]
  while {$loads > $::scan_branch_fanout} {
    set limit [expr {$level == 0 ? $::scan_leaf_fanout : $::scan_branch_fanout}]
    set buffers [buffer_net_by_location $net $limit level$level]
    puts "Scan enable: level $level, $buffers buffers for $loads loads"
    set loads $buffers
    incr level
  }
}
