# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [$db findMaster sky130_fd_sc_hd__buf_2]

# Sixteen chains on core_clk, then one on ring_clk, in the order of the scan ports
set chains_by_clock {core_clk 16 ring_clk 1}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Tell whether a register samples another domain, a reset port or a constant, as a synchronizer's first stage does
proc first_stage { cell domain } {
  foreach start [get_fanin -to [$cell find_pin D] -startpoints_only -flat] {
    set owner [$start instance]
    if { $owner eq "NULL" || $owner eq [sta::top_instance] } {
      if { [get_full_name $start] in {core_rst_n ring_rst_n test_mode scan_en} } {
        return 1
      }
    } elseif { $owner eq $cell } {
      if { [get_full_name $start] ne "[get_full_name $cell]/CLK" } {
        return 1
      }
    } elseif { [get_full_name $owner] ni $domain } {
      return 1
    }
  }
  return 0
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "scan: no port $name"
  }
  if { [$bterm getNet] eq "NULL" } {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# Collect the registers of each clock, macros aside
set domains {}
set total 0
dict for {clock count} $chains_by_clock {
  set flops {}
  set names {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    lappend names [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if { [[$inst getMaster] isBlock] } continue
    if { ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] } {
      error "scan: [$inst getName] on $clock is no scan flip-flop"
    }
    lappend flops [list {*}[location $inst] $inst $cell]
  }
  dict set domains $clock [list $flops $names]
  incr total [llength $flops]
}
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] sky130_fd_sc_hd__sdf*]]
if { $total != $scan_flops } {
  error "scan: $scan_flops scan flip-flops, but only $total of them are clocked by [dict keys $chains_by_clock]"
}

set port_index 0
dict for {clock count} $chains_by_clock {
  lassign [dict get $domains $clock] flops names

  # Cut the domain into strips of equal count by x
  set by_x [lsort -integer -index 0 $flops]
  set per_chain [expr { int(ceil([llength $by_x] / double($count))) }]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set strip [lrange $by_x [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]

    # Run south along the strip's west half and back north along its east half, so both ends face the north pins
    set half [expr { [llength $strip] / 2 }]
    set south [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr { $half - 1 }]]]
    set north [lsort -integer -index 1 [lrange $strip $half end]]
    set order [concat $south $north]

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr { [llength $order] - 1 }]
    while { [first_stage [lindex $order $last 3] $names] } {
      incr last -1
      if { $last < 0 } {
        error "scan: chain $port_index has only first stages"
      }
    }
    set order [lmap entry [concat [lreplace $order $last $last] [list [lindex $order $last]]] { lindex $entry 2 }]

    # Link scan_in, the flip-flops and scan_out
    set scan_in [port_net "scan_in\[$port_index\]"]
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$port_index"]
    [$buffer findITerm A] connect $scan_in
    set previous [odb::dbNet_create $block "scan_in_buffered_$port_index"]
    [$buffer findITerm X] connect $previous
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if { [$output getNet] eq "NULL" } {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }

    # Drive scan_out from the last flip-flop in place of its tie, through the port buffer if there is one
    set scan_out [port_net "scan_out\[$port_index\]"]
    set drivers [lmap iterm [$scan_out getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }]
    if { [llength $drivers] != 1 } {
      error "scan: scan_out\[$port_index\] has [llength $drivers] drivers"
    }
    set driver [[lindex $drivers 0] getInst]
    if { [string match sky130_fd_sc_hd__conb_* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      set out_buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$port_index"]
      [$out_buffer findITerm X] connect $scan_out
    } elseif { [string match sky130_fd_sc_hd__buf_* [[$driver getMaster] getName]] } {
      set out_buffer $driver
      set tie_net [[$out_buffer findITerm A] getNet]
      foreach iterm [$tie_net getITerms] {
        if { [$iterm isOutputSignal] } {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      [$out_buffer findITerm A] disconnect
      odb::dbNet_destroy $tie_net
    } else {
      error "scan: scan_out\[$port_index\] is driven by [[$driver getMaster] getName], not by a tie"
    }
    [$out_buffer findITerm A] connect $previous

    # Start both port buffers at their pins
    foreach {net inst} [list $scan_in $buffer $scan_out $out_buffer] {
      set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
      set box [$pin getBBox]
      $inst setLocation [$box xMin] [expr { [$box yMin] - 20 * $dbu }]
      $inst setPlacementStatus PLACED
    }
    puts [format "scan: chain %2d on %s, %d flip-flops, ends on %s" $port_index $clock [llength $order] \
      [[lindex $order end] getName]]
    incr port_index
  }
}
