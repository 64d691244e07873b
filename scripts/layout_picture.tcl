# Layout picture

source flow/config.tcl
set layout [env_or PICTURE_DEF $build_dir/final.def]
set picture [env_or PICTURE_FILE doc/images/pau_layout.png]

# Read the routed layout
read_physical_libraries
read_def $layout

# Draw cells, macros and clock wires, without the supply grid and the signal wires
save_image -resolution 0.3 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Misc/Instances/Pins false} $picture
puts "picture: $picture from $layout"
