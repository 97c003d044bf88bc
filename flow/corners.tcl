# Corner set-up after placement

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir/reports

# Pin the thread count
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Read the grade's settings
source [file join [file dirname [info script]] settings.tcl]

# Name the corners of this session
# Setup is closed at ss and hold at ff. A view is written in a session of its
# own corner, so LAYOUT_CORNERS names one corner there.
set corners {ss ff}
if {[info exists ::env(LAYOUT_CORNERS)]} {
  set corners $::env(LAYOUT_CORNERS)
}
define_corners {*}$corners

# Read each corner's Liberty of the three flavours and the SRAM
# The SRAM has only a typical view, so every corner reads that one.
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {SLVT LVT RVT} {
    foreach {group date} $library_dates {
      set lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# Read the saved stage
read_db $::env(LAYOUT_INPUT)

# Read the router's own steps
source $::env(LAYOUT_HOOKS)

# Set wire estimates
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Give M8 and M9 the resistance of the extraction rules, which the platform
# leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bar the same cells as placement did
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

set tap_cell TAPCELL_ASAP7_75t_R
set sram_master fakeregfile_128x64

# Read the constraints, stopping on any line that the timer drops
# Once the tree is built, reading them times the design, so the FF library's
# notes on arcs that the SS cells lack (STA-1122) can come up here too.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FUNC_SDC)
  set messages [utl::teeStringEnd]
  set dropped [regexp -all -line {^\[WARNING STA-(?!1122\])} $messages]
  if {$dropped > 0} {
    error "$dropped constraints of $::env(FUNC_SDC) name nothing or do not apply"
  }
}

# Aim hold repair 20 ps past the constraint at the SRAM clock pins
# The SRAM's only view is typical. The flow alone sets this margin, and the
# setup uncertainty at these pins stays that of clk.
proc add_sram_hold_margin {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend pins [$inst getName]/rclk [$inst getName]/wclk
    }
  }
  set_clock_uncertainty -setup 33 [get_pins $pins]
  set_clock_uncertainty -hold 28 [get_pins $pins]
}

# Repair hold with the delay cells freed
# The HB cells are barred with the other weak cells for all else, but on a
# hold path their slowness is wanted and takes a third fewer cells. Ends that
# already meet the margin get no padding, which had cost 1,700 cells after
# global routing.
proc repair_hold {margin} {
  set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  unset_dont_use $delay_cells
  repair_missed_hold $margin
  set_dont_use $delay_cells
}

# Count the routing violations of the present layout
proc count_route_violations {report} {
  drt::check_drc -output_file $report
  set file [open $report]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $violations
}

# Report slack, skew and size under a stage's name
proc report_stage {stage} {
  set report $::layout_dir/reports/$stage.rpt
  set summary [format "%s: setup WNS %.1f ps TNS %.1f ps at ss, hold WNS %.1f ps TNS %.1f ps at ff" $stage \
    [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
    [sta::worst_slack -min -corner ff] [sta::total_negative_slack -min -corner ff]]
  puts "Stage $summary"
  set file [open $report w]
  puts $file $summary
  close $file
  report_checks -path_delay max -corner ss -group_path_count 10 -format end >> $report
  report_checks -path_delay min -corner ff -group_path_count 10 -format end >> $report
  report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -corner ff -group_path_count 5 >> $report
  report_clock_skew -setup -corner ss >> $report
  report_clock_skew -hold -corner ff >> $report
  report_design_area >> $report
}
