# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Sum the area with every flop counted as its scan flop
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded $inst]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Size the outline for 52% utilization at 1.2 high to 1 wide
set utilization 0.52
set aspect 1.2
set margin 1.08
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Solve width x (1.2 width + 0.4 margin) = core area, which keeps the die at
# 1.2 to 1 with its margin, and round to whole sites and rows
set width [expr {(-2 * ($aspect - 1) * $margin + sqrt(pow(2 * ($aspect - 1) * $margin, 2) + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set sites [expr {round($width / $site_width)}]
set core_width [expr {$sites * $site_width}]
set rows [expr {round(($aspect * ($core_width + 2 * $margin) - 2 * $margin) / $row_height)}]
puts [format "Outline: the netlist asks for %d sites x %d rows" $sites $rows]

# Use the outline frozen at RTL freeze
# It was sized as above from the frozen netlist (12,558.9 um2 of cells with scan flops and 2,247.2 um2 of SRAMs),
# so later netlists of the same RTL keep the die that the chip has planned for.
set sites 2849
set rows 685
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Outline: cells %.1f um2 (flops as scan flops) + %d SRAMs %.1f um2 = %.1f um2" \
  $cell_area [llength $macros] $macro_area [expr {$cell_area + $macro_area}]]
puts [format "Outline: core %.1f um2 at %.0f%% -> %d sites x %d rows = %.3f x %.3f um, %.2f%% used" \
  $core_area [expr {$utilization * 100}] $sites $rows $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Outline: die %.3f x %.3f um with a %.2f um margin, %.4f high to 1 wide" \
  $die_width $die_height $margin [expr {$die_height / $die_width}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Swap in scan flops
# The constraints are read after the swap, which recreates the flops that
# they name.
swap_scan_flops
read_constraints

# Size the regions, in microns from the die origin
set left $margin
set bottom $margin
set right [expr {$margin + $core_width}]
set top [expr {$margin + $core_height}]
set column_width [expr {74 * $site_width}]
set north_strip [expr {37 * $row_height}]
set spine [expr {63 * $row_height}]
set bank_row [expr {($core_height - $north_strip - $spine) / 2}]
set tile_width [expr {($core_width - 2 * $column_width) / 4}]
set spine_bottom [expr {$bottom + $bank_row}]
set spine_top [expr {$spine_bottom + $spine}]
puts [format "Regions: columns %.2f um, tiles %.2f x %.2f um, spine %.2f um, north strip %.2f um" \
  $column_width $tile_width $bank_row $spine $north_strip]

# Place SRAMs back to back in pairs against the spine
# Their y is kept on a 2.16 um step, which fits both the rows and the M4
# tracks, so that the pins of mirrored copies land on tracks.
set sram_width 8.36
set sram_height 33.6
set macro_step 2.16
set macro_names {}
foreach inst $macros {
  lappend macro_names [$inst getName]
}
set bank 0
foreach name [lsort -dictionary $macro_names] {
  set inst [$block findInst $name]
  set tile [expr {$bank % 4}]
  set pair_middle [expr {$column_width + (2 * ($tile / 2) + 1) * $tile_width}]
  set pair_middle [expr {$left + round($pair_middle / $site_width) * $site_width}]
  if {$bank < 4} {
    set y [expr {ceil($spine_top / $macro_step) * $macro_step}]
  } else {
    set y [expr {floor(($spine_bottom - $sram_height) / $macro_step) * $macro_step}]
  }
  if {$tile % 2 == 0} {
    set x [expr {$left + floor(($pair_middle - $sram_width - $left) / $site_width) * $site_width}]
    # Put an M5 track 12 nm west of the pin column, half a pitch off; on the pitch or 36 nm off, the
    # router left spacing violations at every pin and between the pair's obstructions.
    set x [expr {floor(($x - 0.060) / 0.048) * 0.048 + 0.024}]
    set orientation R0
  } else {
    set x $pair_middle
    set orientation MY
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "SRAM %s: bank tile %d, %s at (%.3f, %.3f)" $name $bank $orientation $x $y]
  incr bank
}

# Cut rows around the SRAMs and add taps
set sram_halo 2.16
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Place pins along one edge at the given offsets
proc place_edge_pins {edge layer names offsets} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  foreach name $names offset $offsets {
    switch $edge {
      west {set location [list 0 $offset]}
      east {set location [list $width $offset]}
      south {set location [list $offset 0]}
      north {set location [list $offset $height]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

proc even_offsets {count begin end} {
  set step [expr {($end - $begin) / double($count)}]
  set offsets {}
  for {set i 0} {$i < $count} {incr i} {
    lappend offsets [expr {$begin + ($i + 0.5) * $step}]
  }
  return $offsets
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place header pins one per row
set header_in [ports_matching {^hdr_in_}]
set header_out [ports_matching {^hdr_out_}]
set first_row [expr {($rows - [llength $header_in]) / 2}]
set header_offsets {}
for {set i 0} {$i < [llength $header_in]} {incr i} {
  lappend header_offsets [expr {$bottom + ($first_row + $i + 0.5) * $row_height}]
}
place_edge_pins west M4 $header_in $header_offsets
place_edge_pins east M4 $header_out $header_offsets

# Place request and response pins by port
for {set port 0} {$port < 4} {incr port} {
  set names [ports_matching "^(req|rsp)${port}_"]
  set begin [expr {$left + $column_width + $port * $tile_width}]
  place_edge_pins north M5 $names [even_offsets [llength $names] $begin [expr {$begin + $tile_width}]]
}

# Place south pins
# Each scan pair stands at the foot of the stripe that its chain covers.
set south [concat [ports_matching {^ring_in_}] [ports_matching {^(scan_en|clk|rst_n|ring_clk|ring_rst_n)$}] \
  [ports_matching {^ring_out_}]]
set slots [expr {[llength $south] + 2 * $scan_chains}]
set slot_names [lrepeat $slots ""]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lset slot_names [expr {int(($chain + 0.25) * $slots / $scan_chains)}] "scan_in\[$chain\]"
  lset slot_names [expr {int(($chain + 0.75) * $slots / $scan_chains)}] "scan_out\[$chain\]"
}
set next 0
for {set slot 0} {$slot < $slots} {incr slot} {
  if {[lindex $slot_names $slot] eq ""} {
    lset slot_names $slot [lindex $south $next]
    incr next
  }
}
place_edge_pins south M5 $slot_names [even_offsets $slots $left $right]

# Find the port of a header flop, up to six cells away
proc header_port {flop side} {
  set nets [list [net_of $flop [expr {$side eq "west" ? "D" : "QN"}]]]
  for {set depth 0} {$depth < 6} {incr depth} {
    set found {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        lappend found [list [llength [$net getITerms]] [$bterm getName]]
      }
    }
    if {[llength $found] > 0} {
      return [lindex [lsort -integer -index 0 $found] 0 1]
    }
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          continue
        }
        if {($side eq "west" && [$iterm isOutputSignal]) || ($side eq "east" && [$iterm isInputSignal])} {
          foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" &&
                (($side eq "west" && [$other isInputSignal]) || ($side eq "east" && [$other isOutputSignal]))} {
              lappend next_nets [$other getNet]
            }
          }
        }
      }
    }
    set nets [lsort -unique $next_nets]
  }
  return ""
}

# Fence the header stages into the side columns
set header_columns [list \
  west *u_header?stage1_* $left [expr {$left + $column_width}] \
  east *u_header?stage2_* [expr {$right - $column_width}] $right]
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
foreach {side pattern x1 x2} $header_columns {
  set region [odb::dbRegion_create $block header_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region header_$side]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set port [header_port $inst $side]
    if {$port eq ""} {
      error "header flop [$inst getName] reaches no header port"
    }

    # Fix the flop in its pin's row
    set pin_y [expr {([[[$block findBTerm $port] getBBox] yMin] + [[[$block findBTerm $port] getBBox] yMax]) / 2}]
    set row_y [expr {round(($bottom + int(([microns $pin_y] - $bottom) / $row_height) * $row_height) * $dbu)}]
    set flop_width [microns [[$inst getMaster] getWidth]]
    if {$side eq "west"} {
      set x [expr {$left + 2 * $site_width}]
    } else {
      set x [expr {$right - 2 * $site_width - ceil($flop_width / $site_width) * $site_width}]
    }
    $inst setOrient $row_orient($row_y)
    $inst setLocation [expr {round($x * $dbu)}] $row_y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    $group addInst $inst

    # Fence its input cell too
    set data_net [net_of $inst D]
    if {[llength [$data_net getITerms]] == 2} {
      set driver [[$data_net getFirstOutput] getInst]
      if {![[$driver getMaster] isSequential]} {
        $group addInst $driver
      }
    }
    incr count
  }
  puts "Header column $side: $count flops fixed one per row"
}

# Keep a channel between the SRAM pairs
# It is left free of cells for the crossbar's north-south wires. The blockage is soft because tap cells
# of the rows below it are fixed inside it, and a hard one fails the legality check.
set channel_width 2.16
set channel_middle [expr {$left + $column_width + 2 * $tile_width}]
foreach {y1 y2} [list $bottom $spine_bottom $spine_top [expr {$top - $north_strip}]] {
  set channel [odb::dbBlockage_create $block \
    [expr {round(($channel_middle - $channel_width / 2) * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round(($channel_middle + $channel_width / 2) * $dbu)}] [expr {round($y2 * $dbu)}]]
  $channel setSoft
}

source $flow_dir/pdn.tcl

# Save the stage
write_db $layout_dir/2_floorplan.odb
write_def $layout_dir/2_floorplan.def
