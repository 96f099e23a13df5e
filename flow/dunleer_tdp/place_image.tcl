# Placed top picture

set platform $::env(TOP_PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $::env(TOP_PARTITION_LEF)
read_def $::env(TOP_DEF)

# Draw partitions, cells and pins without the grid and the tap cells
save_image -resolution 1.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(TOP_IMAGE)
puts "place_image: wrote $::env(TOP_IMAGE)"
