# ECO patch synthesis

lassign $argv out source top sdc threads
if {$threads eq ""} { set threads 4 }
file mkdir $out
set_thread_count $threads

# Read the SS libraries, LVT first for the units
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}

# Map to RVT only
# New cells of an ECO start at RVT, and the layout's repair moves a cell to a faster flavour only where a path
# needs it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* *_ASAP7_75t_L *_ASAP7_75t_SL}

# Read the patch and keep its registers as written
read_rtl -top $top [list $source]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc $sdc

# Synthesize
synthesize -effort high
report_checks -path_count 5 > $out/paths.txt
write_netlist -flat $out/patch.v
puts [format "patch synthesis: %d cells, worst setup slack at SS %.1f ps, in %s" \
  [llength [get_cells -hierarchical *]] [worst_slack -max] $out]
