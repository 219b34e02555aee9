# Layout picture

set build_dir $::env(BLOCK_BUILD)
set stage $::env(IMAGE_STAGE)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $build_dir/$stage.def
puts "image: $stage.def into $stage.png"

# Draw the layout at 1 um a pixel
# Signal wires are left out, since they hide the placement, and the supply
# grid is drawn only in the picture of the grid stage.
set options [list {{Nets/Signal} false} {{Misc/Scale bar} true}]
if {$stage ne "pdn"} {
  lappend options {{Nets/Power} false} {{Nets/Ground} false}
}
set words {}
foreach option $options {
  lappend words -display_option $option
}
save_image -resolution 1.0 {*}$words $build_dir/$stage.png
