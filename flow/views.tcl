source [file join [file dirname [info script]] settings.tcl]

set views_dir [env_or VIEWS_DIR [file dirname $out_dir]/views]
set view_corner [env_or VIEW_CORNER ""]
set spef_file $views_dir/$design_name.spef
file mkdir $views_dir

# The corner-free views come first, in a session of their own: SPEF, the
# constraints with every reference resolved, the abstract and the netlists.
# Each Liberty view is then written by a session that loads its own corner
# alone, since with several corners loaded the fast view takes the slow
# clock tree and clock-to-output delays.
if {$view_corner eq ""} {
  open_routed_stage 5_final

  # parasitics
  # The platform's extraction rules hold a single model, so one SPEF serves
  # every timing corner. A second model would need a SPEF of its own.
  set rules_file $extraction_rules
  set rules [open $rules_file]
  set model_count [regexp -all -line {^DensityModel\s+\d+} [read $rules]]
  close $rules
  if {$model_count != 1} {
    error "$rules_file holds $model_count extraction models, and the views are written for one"
  }
  extract_wires
  write_spef $spef_file
  read_spef $spef_file

  # constraints
  # Both modes are read again on extracted wires, so that each port budget
  # takes the register nearest the mean clock arrival of the routed tree as
  # its reference pin. write_sdc then writes every budget as a number
  # against that pin, and the views source no file.
  read_sdc -mode func $sdc_file
  read_sdc -mode shift $shift_sdc_file
  foreach mode {func shift} {
    write_sdc -mode $mode -digits 4 $views_dir/$mode.written.sdc
    set source [open $views_dir/$mode.written.sdc]
    set lines [split [read $source] \n]
    close $source

    # The driving cell is written with the slow library's name, which a
    # session at another corner does not hold, so the view leaves the
    # library to the reader. The timing models take no driving cell at all,
    # because write_timing_model would count its delay into every arc.
    set view [open $views_dir/$mode.sdc w]
    set model [open $views_dir/$mode.model.sdc w]
    foreach line $lines {
      if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
        puts $view $line
      } else {
        puts $view $line
        puts $model $line
      }
    }
    close $view
    close $model
    file delete $views_dir/$mode.written.sdc
  }

  # abstract
  # The M8 straps join the M9 straps in the supply pins, so that the chip
  # sees the whole mesh that the power grid draws above M7. Every layer
  # from M1 to M7 is then blocked over the whole die, and M8 and M9 hold
  # the supply pins alone.
  set block [ord::get_db_block]
  set strap_layer [[$block getTech] findLayer M8]
  foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
          odb::dbBox_create $pin $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  set abstract_file $views_dir/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $abstract_file.full
  set source [open $abstract_file.full]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  set abstract [open $abstract_file w]
  set in_obstructions 0
  set keep 1
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
      set keep 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [regexp {^M[1-7]$} $layer]
    }
    if {$keep} {
      puts $abstract $line
    }
  }
  close $abstract
  file delete $abstract_file.full

  # netlists
  set physical_cells [list $tap_master]
  foreach flavour {R L SL} {
    lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  write_verilog -remove_cells $physical_cells $views_dir/$design_name.v
  write_verilog -include_pwr_gnd -remove_cells $physical_cells $views_dir/${design_name}_power.v
  exit
}

# timing model of one corner
set_thread_count $thread_count
set libraries [corner_libraries $view_corner]
foreach lib $libraries {
  read_liberty $lib
}
read_db $out_dir/5_final.odb
read_sdc -mode func $views_dir/func.model.sdc
read_sdc -mode shift $views_dir/shift.model.sdc
define_scene $view_corner -mode func -liberty $libraries
define_scene shift_$view_corner -mode shift -liberty $libraries
read_spef $spef_file
# Each input of a gate is timed on its own table, as sign-off and the chip's
# flat timing read it: inputs that carry one signal taken as switching
# together made the shift model's hold of apb_pwrite 15.2 ps pessimistic on
# run P28.
time_inputs_alone

# Port delays and loads are set aside while the model is made, and every
# arc starts at a clock pin with the propagated tree behind it, so the
# block's insertion delay is part of each arc. The derates are in the setup
# and hold arcs but not in the delay arcs, which the chip derates itself.
# Shift mode, timed against scan_clk, goes into a library of its own with
# the same cell name.
write_timing_model -scene $view_corner -library_name ${design_name}_$view_corner \
  -cell_name $design_name $views_dir/${design_name}_$view_corner.lib
write_timing_model -scene shift_$view_corner -library_name ${design_name}_shift_$view_corner \
  -cell_name $design_name $views_dir/${design_name}_shift_$view_corner.lib
