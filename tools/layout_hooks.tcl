# Router steps of the layout flow

# Finish the detailed routes
# The router's clean-up pass works on the windows that the detailed router left with markers.
proc finish_routes {} {
  finish_route
}

# Repair timing on extracted wires
proc repair_extracted {rules hold_margin} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -hold_args [list -hold_margin $hold_margin -hold_missed_only]
}

# Repair hold only at the ends that miss the margin
# Ends that already meet it get no padding.
proc repair_missed_hold {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Keep the port buffers through later repairs
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Count open or badly joined nets
proc count_wiring_faults {} {
  return [check_wiring]
}
