# Placement picture

read_db $::env(RESULTS_DIR)/3_place.odb
set image $::env(FLOW_PICTURES)/senlis_ifmux_$::env(FLOW_VARIANT)_place.png
file mkdir $::env(FLOW_PICTURES)

# Show cells, macros and pins without the power grid
save_image -width 1200 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $image
puts "place: picture in $image"
