# Steps that use laypnr's own commands. The flow scripts call these
# procedures and keep to OpenROAD's commands otherwise, so that another
# layout tool needs changes in this file alone.

# standing clock trees evened out on the timer's delays, judged by skew
proc even_clock_trees {max_skew rounds} {
  repair_clock_tree -no_timing -max_skew $max_skew -rounds $rounds -more_rounds
}

# the same on a routed design, which is routed again where it changed and
# extracted again
proc even_routed_clock_trees {max_skew max_slew rounds extract_args route_args} {
  repair_clock_tree -no_timing -max_skew $max_skew -max_slew $max_slew -rounds $rounds -more_rounds \
    -extract_args $extract_args -route_args $route_args
}

# setup, hold and limits repaired on extracted wires, with each round routed
# and extracted again and a round that loses taken back
proc repair_extracted_timing {setup_margin hold_margin extract_args repair_args hold_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -repair_args $repair_args -hold_args $hold_args \
    -route_args $route_args
}

# extraction that the timer takes at once, without a SPEF file between
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
