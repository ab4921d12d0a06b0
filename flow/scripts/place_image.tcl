# Placement picture

source $::env(FLOW_SCRIPTS)/regions.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set image $::env(FLOW_PICTURES)/senlis_ifmux_$::env(FLOW_VARIANT)_place.png
file mkdir $::env(FLOW_PICTURES)

# Outline each region and colour its units, inside the GUI since rulers and highlights need it
proc draw_regions { image } {
  set colour 0
  foreach {name units boxes} [unit_regions] {
    foreach box $boxes {
      lassign $box lx ly ux uy
      gui::add_ruler $lx $ly $ux $ly "" "" 0
      gui::add_ruler $ux $ly $ux $uy "" "" 0
      gui::add_ruler $ux $uy $lx $uy "" "" 0
      gui::add_ruler $lx $uy $lx $ly "" "" 0
    }
    lassign [lindex $boxes 0] lx ly ux uy
    gui::add_label [expr { ($lx + $ux) / 2 }] [expr { $uy - 30 }] $name
    foreach unit $units {
      select -type Inst -name "$unit/*" -highlight [expr { $colour % 8 }]
    }
    incr colour
  }

  # Show cells, macros and pins without the power grid
  save_image -width 1200 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $image
  puts "place: picture in $image"
}

gui::show "draw_regions $image" false
