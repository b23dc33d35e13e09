# ============================================================================
# layout_picture.tcl
# Picture of a routed layout for the README
# ============================================================================

read_db $::env(DATABASE)

# Cells, macros and the signal routing of M4 and M5 read at this size. The
# supply straps and the lower layers would cover the whole die.
save_image -width 480 \
  -display_option {Layers/* false} \
  -display_option {Layers/M4 true} \
  -display_option {Layers/M5 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Instances/Physical/Welltap false} \
  $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  puts "layout_picture: no image written"
  exit 1
}
exit
