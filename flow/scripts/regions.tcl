# Unit regions

# Return the placement region of each group of units as {name units boxes}, boxes in um,
# derived from the macro columns, the seed box first. No dbGroup or dbRegion is written,
# because the legalizer treats even an INCLUSIVE region as a fence for every other cell and
# would push the clock and repair buffers out of it.
proc unit_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo $::env(MACRO_HALO)
  set core [$block getCoreArea]
  set core_lx [expr { [$core xMin] / double($dbu) }]
  set core_ly [expr { [$core yMin] / double($dbu) }]
  set core_ux [expr { [$core xMax] / double($dbu) }]
  set core_uy [expr { [$core yMax] / double($dbu) }]

  # Find the macro boxes by unit name
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } continue
    set box [$inst getBBox]
    set macro([lindex [split [$inst getName] /] 0]) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr { $value / double($dbu) }
    }]
  }
  foreach unit {u_pilot u_dl_hist0 u_dl_hist1 u_dl_coef u_egress u_ul_hist0 u_ul_hist1 u_ul_coef} {
    if { ![info exists macro($unit)] } {
      error "regions: no macro in $unit"
    }
  }
  lassign $macro(u_pilot) - - - pilot_top
  lassign $macro(u_dl_hist0) - hist0_bottom - hist0_top
  lassign $macro(u_dl_coef) - coef_bottom - -
  lassign $macro(u_egress) - egress_bottom - egress_top
  lassign $macro(u_ul_hist0) - ul_hist0_bottom ul_hist0_right ul_hist0_top
  lassign $macro(u_ul_coef) - ul_coef_bottom - -
  set west [expr { max([lindex $macro(u_pilot) 2], [lindex $macro(u_dl_hist0) 2], [lindex $macro(u_dl_coef) 2]) + $halo }]
  set east [expr { min([lindex $macro(u_egress) 0], [lindex $macro(u_ul_hist0) 0], [lindex $macro(u_ul_coef) 0]) - $halo }]

  # Give the downlink the wider share of the span between the columns, since it holds
  # about 630,000 um2 of cells against the uplink's 360,000
  set split [expr { $west + 0.55 * ($east - $west) }]
  set ring_east [expr { $split + 300 }]
  set uplink_band [expr { $coef_bottom + 150 }]

  return [list \
    downlink_input {u_dl_front} [list \
      [list $core_lx [expr { $pilot_top + $halo }] [expr { $west + 250 }] $core_uy]] \
    downlink_equalizer {u_dl_equalizer u_pilot_capture u_lms_trainer} [list \
      [list $west $hist0_top $split $core_uy]] \
    downlink_mixer {u_dl_mixer u_nco_dl} [list \
      [list $west $hist0_bottom $split $hist0_top]] \
    downlink_filter {u_dl_filter u_mul_dl} [list \
      [list $west $uplink_band $split $hist0_bottom]] \
    downlink_output {u_dl_egress} [list \
      [list $east [expr { $egress_top + $halo }] $core_ux $core_uy] \
      [list $ring_east $ul_hist0_top $east $core_uy]] \
    uplink_input {u_ul_ingress} [list \
      [list [expr { $ul_hist0_right + $halo }] $ul_hist0_bottom $core_ux $ul_hist0_top]] \
    uplink_filter {u_ul_filter u_mul_ul} [list \
      [list $split $ul_coef_bottom $east $ul_hist0_top]] \
    uplink_output {u_ul_mixer u_nco_ul} [list \
      [list $west $core_ly $split $uplink_band] \
      [list $core_lx $core_ly $west [expr { $coef_bottom - $halo }]]] \
    ring {u_ring_node u_ring_regs u_config_sync} [list \
      [list $split $ul_hist0_top $ring_east $core_uy]]]
}

# Return the registers where a direction crosses the core, with the two regions they join.
# They stay out of every region, so that the placer can set them in the corridor between.
proc crossing_registers {} {
  return {
    u_ul_filter/ul_interp* {uplink_filter uplink_output}
    u_dl_filter/blk_* {downlink_filter downlink_output}
  }
}

# Return the ports whose registers are held beside their pins; clocks, resets and test pins have none
proc anchored_ports {} {
  return {ifc_* ul_s_axis_* dl_m_axis_* ring_in_* ring_out_*}
}
