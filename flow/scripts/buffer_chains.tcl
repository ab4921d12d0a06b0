# Buffer chains after setup repair

# Remove the chains of four or more single-load buffers that setup repair strings on a path.
# In the first run with this stage, a chain of 20 buf_1 into u_mul_ul product_sum took setup
# from -0.495 ns at the end of repair to -2.468 ns once the chain was legalized.
proc buffer_chain_members { minimum } {
  set next {}
  set previous {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match *rebuffer* [$inst getName]] || ![string match *__buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm X]
    set net [expr { $output eq "NULL" ? "NULL" : [$output getNet] }]
    if { $net eq "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]] \
         && [string match *__buf_* [[[lindex $loads 0] getMaster] getName]] } {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set previous [[lindex $loads 0] getName] [$inst getName]
    }
  }
  set members {}
  dict for {head tail} $next {
    if { [dict exists $previous $head] } {
      continue
    }
    set chain [list $head]
    while { [dict exists $next [lindex $chain end]] } {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if { [llength $chain] >= $minimum } {
      lappend members {*}$chain
    }
  }
  return $members
}

set chain_buffers [buffer_chain_members 4]
puts "buffer_chains: [llength $chain_buffers] buffers in chains of four or more"
if { [llength $chain_buffers] > 0 } {
  remove_buffers {*}$chain_buffers
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_CTS) -skip_pin_swap -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
