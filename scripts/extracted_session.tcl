# Opens a routed database as the repair stage does, both modes at SS and FF
# in one session, extracts its wires, hands them to the timer through the
# SPEF file named, and reads the constraints again on them, so that each
# port budget takes its reference register on extracted wires. Sourced by
# measurement scripts after flow/settings.tcl.
proc open_extracted_session {db_file spef_file} {
  set ::out_dir [file dirname $db_file]
  open_routed_stage [file rootname [file tail $db_file]]
  extract_wires
  write_spef $spef_file
  read_spef $spef_file
  read_sdc -mode func $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
  set_mode func
}
