# Libraries, design and settings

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

# Read the slow corner of each flavour, then the SRAM
foreach vt {SLVT LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Read a saved stage or the netlist
if {[info exists ::env(LAYOUT_INPUT)]} {
  read_db $::env(LAYOUT_INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {SL L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_verilog $::env(NETLIST)
  link_design mtr
}

# Set wire estimates
source $platform/setRC.tcl

# Estimate clock wires on M5, where the tree is routed. The platform's clock
# value is about 2.5 times too resistive for that layer.
set_wire_rc -clock -layer M5

# Give M8 and M9 the resistance of the extraction rules, as the platform
# leaves them at zero and power-grid analysis then stops.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bar cells from optimization
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL* DHL* DLL*}

set tap_cell TAPCELL_ASAP7_75t_R

# Read the constraints, stopping on any line that the timer drops
# A line that names nothing only warns, so the messages are read back.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FUNC_SDC)
  set messages [utl::teeStringEnd]
  set dropped [regexp -all -line {^\[WARNING STA-} $messages]
  if {$dropped > 0} {
    error "$dropped constraints of $::env(FUNC_SDC) name nothing or do not apply"
  }
}
