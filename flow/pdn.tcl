# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7

# Add the mesh, its M9 straps the supply pins
# The mesh runs at 10.8 um; at 21.6 um the SRAM pins saw 2.3% of static drop. A grade may lay the M8 straps
# closer, which adds vias down from M8 and to the M9 straps and leaves the supply pins as they are.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch [setting pdn_m8_pitch 10.8] -offset [setting pdn_m8_offset 5.4]
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 5.4

# Join the layers
# The cut pitches of M6 to M7 and M8 to M9 are set wider than the tool's
# default so that the via spacing of the design rules holds.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 bars to the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 2.16
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
