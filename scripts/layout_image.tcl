# ============================================================================
# layout_image.tcl
# Placement density picture of a placed database
# ============================================================================

read_db $::env(DATABASE)
save_image -width 720 \
  -display_option {Layers/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  puts "layout_image: no image written"
  exit 1
}
exit
