# Place-and-route hooks
#
# The flow's scripts keep to OpenROAD's commands. Where laypnr has a command of
# its own for a step, the scripts call one of these procedures, and platform.tcl
# gives each a plain fallback when no hook file is named.

# Estimate wires from the extraction rules
# laypnr's estimates then foretell what extraction with these rules will read,
# coupling included, until estimate_from_wire_values.
proc estimate_from_extraction_rules {rules} {
  set_extraction_rules_file $rules
  set_estimate_model forecast
}

# Estimate wires from the layers' wire values again
proc estimate_from_wire_values {} {
  set_estimate_model openroad
}

# Repair on the extracted detailed routes
# laypnr's repair_routed_timing repairs slew, load, setup and hold on the
# extraction, routes the changed nets again and undoes a round that made
# things worse.
proc repair_on_extracted_routes {rules setup_margin hold_margin slew_margin} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $slew_margin]
}

# Repair setup by sizing and pin swaps, and rebuilt logic where asked
# laypnr's buffering step plans the buffers of every net again, whichever
# ends fail: on the top it added 9,000 buffers for two ends that missed.
proc repair_setup_without_buffers {margin rebuild} {
  set moves [expr {$rebuild ? "size,swap,remap" : "size,swap"}]
  repair_timing -setup -setup_margin $margin -sequence $moves
}
