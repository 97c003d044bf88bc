# Layout settings of the 1.0 GHz grade (mtr_1ghz)
# Entries not set here take the 900 MHz grade's values. The outline, pins, SRAM places and orientations,
# header columns and the M9 straps, which are the supply pins, are those of release 1.0.

# Power grid
# The plan's estimate of static drop at 1.0 GHz is near 1.9% of the 2% limit, against 1.70% for the 900 MHz
# grade, so the grid is strengthened from the start where it costs no signal tracks: the M8 straps at half
# the pitch, which doubles the vias from M8 down to M7 and up to the M9 straps.
set layout_settings(pdn_m8_pitch) 5.4
set layout_settings(pdn_m8_offset) 2.7

# Placement
# Setup is repaired on the placement toward 50 ps, 5% of the period, with every flavour free: placed with no
# repair, the update loop kept 3.1 ps and the queue credit path 57.2 ps, at 9.1% SLVT. A trial with a margin
# of 40 ps left 70.1 ps on the loop and 103.3 ps on the credit path at 11.8% SLVT.
set layout_settings(place_setup_margin) 50

# Leakage recovery
# The queue credit path keeps its fast cells, as the update loop does.
set layout_settings(recover_keep_credit_path) 1

# Setup margins after the tree and on the global routes
# With setup repaired to zero slack after the tree and hold then repaired, the first routed pass met the
# period by 3.9 ps but left the update loop 12.0 ps: hold repair spends setup slack down to zero where a
# register has a long and a short branch, as the loop's history registers do. Repair toward 50 ps before
# hold, toward 40 ps again after it, and toward 30 ps on the global routes left the routed loop 57.1 ps and
# the credit path 86.0 ps, with setup met by 28.5 ps at 9.3% SLVT.
set layout_settings(cts_setup_margin) 50
set layout_settings(cts_setup_after_hold) 40
set layout_settings(route_setup_margin) 30

# Setup margin after hold repair on the global routes
# Hold repair on the global routes spends setup slack too: on the RTL with the mended ring access it took setup
# from 43.0 to 0.5 ps with 908 hold cells, three of them on the header's input enable after the multiplexer
# that also carries hdr_in_data, whose hold at FF needs them, and the routed gate read -4.4 ps. A setup
# repair toward 30 ps after the hold repair, as after the tree, gave +22.2 ps, the update loop 49.4 ps and the
# credit path 71.3 ps on the routed gate (20 ps gave +22.9, 38.7 and 64.5; hold repair bounded by a setup
# margin of 20 ps gave +24.2 ps at the route stage, against 34.3 with this one).
set layout_settings(route_setup_after_hold) 30

# Scan-enable tree
# scan_en is held by case analysis in both modes, so the timer carries no slew down its tree, and design
# repair on the global routes left a long branch of the tree on a BUFx2 (358 ps of slew at SS against a limit
# of 320 ps at sign-off). The case analysis is lifted for that repair.
set layout_settings(repair_scan_enable_tree) 1
