# Netlist with the physical cells

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(LAYOUT_DIR)/6_final.odb

# Count the cells that the logical netlist leaves out
set taps 0
set fillers 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  incr cells
  if {[string match TAPCELL_* $master]} {
    incr taps
  } elseif {[string match FILLER* $master]} {
    incr fillers
  }
}
puts "Physical netlist: $cells instances, $taps taps, $fillers fillers"

# Write every instance with its supply pins
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
