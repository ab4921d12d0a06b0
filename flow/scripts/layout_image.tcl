# Layout picture of one stage

set stage $::env(IMAGE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set image $::env(FLOW_PICTURES)/senlis_ifmux_$::env(FLOW_VARIANT)_$stage.png
file mkdir $::env(FLOW_PICTURES)

# Show cells, macros, pins and signal wires without the power grid
save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $image
puts "layout: picture of $stage in $image"
