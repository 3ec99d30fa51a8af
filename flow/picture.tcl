source [file join [file dirname [info script]] settings.tcl]

# The layout tool's database is not readable here, so the picture is drawn
# from the DEF with the LEFs.
set def_file [env_or PICTURE_DEF $out_dir/2_place.def]
set image_file [env_or IMAGE $repo_dir/doc/images/egress_shaper_placed.png]
set image_width [env_or IMAGE_WIDTH 900]
set full_image [file rootname $def_file]_full.png

read_layout_lefs
read_def $def_file

# layers and labels
# the grid and wires would hide the cells, so nets are left out
set options {}
foreach control {Nets/* Tracks/* Instances/Physical/* Misc/Instances/*} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list {Misc/Scale bar} true]

# Standard cells are drawn only where a row is at least a pixel high, so the
# picture is taken at 0.24 um a pixel and scaled down afterwards.
save_image -resolution 0.24 {*}$options $full_image

file mkdir [file dirname $image_file]
exec -ignorestderr klayout -zz -rd source=$full_image -rd target=$image_file -rd width=$image_width \
  -r $flow_dir/scale_image.py
puts "wrote $image_file"
