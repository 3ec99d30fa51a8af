# Steps of an engineering change on a routed database that use laypnr's own
# commands, beside those of tools/layout_steps.tcl, which the released flow
# reads and which stays as it is.

# Setup, hold and limits repaired on extracted wires, as the released
# repair does, but with the released layout held: no cell moves for shorter
# wires, no clock-tree change to close a near miss, and no late net routed
# again on faster layers through other nets' space.
proc repair_change_timing {setup_margin hold_margin extract_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_layers \
    -extract_args [concat $extract_args -exact] \
    -repair_args [list -skip_remap -skip_cell_moves -skip_last_gasp -skip_placing_again] \
    -hold_args [list -hold_missed_only] -route_args $route_args
}
