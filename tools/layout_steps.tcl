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
# and extracted again and a round that loses taken back. Every net is
# priced exactly (-exact), since the quick reading of the others that the
# repair takes by default is about 2% off, and 5% on small nets, which the
# hold margin would otherwise have to cover.
proc repair_extracted_timing {setup_margin hold_margin extract_args repair_args hold_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [concat $extract_args -exact] -repair_args $repair_args -hold_args $hold_args \
    -route_args $route_args
}

# extraction that the timer takes at once, without a SPEF file between
proc extract_for_timing {rules options} {
  extract_parasitics -for_timing -ext_model_file $rules {*}$options
}

# Extraction options that bring the layout tool's extraction to sign-off's,
# which OpenROAD's extractor makes with the same rules. With its defaults the
# layout tool read 7.2% more wire capacitance on run P23 (11% on clock nets,
# 19% on nets under 2 fF); counting only the adjacent layers around a wire
# brought the total within 2% and the hold spread at FF from 5.6 to 3.9 ps.
# OpenROAD itself keeps its defaults.
proc layout_extraction_options {} {
  if {[info commands repair_routed_timing] eq ""} {
    return {}
  }
  return {-context_depth 1}
}

# Each input of a gate timed on its own table, as OpenROAD's timer and the
# sign-off command time it. The layout tool takes the inputs of a gate that
# carry one signal as switching together by default, which shortens their
# early delays: on run P28 an AO331x1 read 26.7 ps from B1 rising at SS
# where the tables give 46.1, and the shift model's hold of apb_pwrite came
# out 15.2 ps above flat timing. The hand-off views are written this way, so
# that the chip's timing of the block reads as the block's own sign-off.
proc time_inputs_alone {} {
  if {[info commands set_joint_inputs] ne ""} {
    set_joint_inputs 0
  }
}
