# Clock branch report

set started [clock milliseconds]

proc progress { text } {
  puts [format "clock_branches: %s (%.1f s)" $text [expr { ([clock milliseconds] - $::started) / 1000.0 }]]
}

proc setting { name args } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { [llength $args] } {
    return [lindex $args 0]
  }
  error "clock_branches: the setting $name is missing"
}

set odb_file [setting CLOCK_ODB]
if { ![file readable $odb_file] } {
  error "clock_branches: cannot read $odb_file"
}
set stage [file rootname [file tail $odb_file]]
set report_file [setting CLOCK_REPORT [file join [setting REPORTS_DIR] clock_branches_$stage.rpt]]
file mkdir [file dirname $report_file]

# Read the slow corner and the database
define_corners slow
foreach library [setting SLOW_LIB_FILES] {
  read_liberty -corner slow $library
}
progress "reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints of func with the tree built, as the clock tree report does
set ::env(MODE) func
unset -nocomplain ::env(TEST_PINS_FREE)
set ::clock_tree_built 1
source [setting SDC_FILE]
set_propagated_clock [all_clocks]

# Apply the slow corner's layer RC only
set rc_file [open [setting LAYER_PARASITICS_FILE]]
foreach line [split [read $rc_file] \n] {
  if { [regexp {^\s*(#|$)} $line] || ([regexp -- {-corner\s+(\S+)} $line -> corner] && $corner ne "slow") } continue
  eval $line
}
close $rc_file

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc is_rib_net { name } {
  return [regexp {^clk_fishbone_rib\d+_(north|south)(_\d+)?_out$} $name]
}

# Walk the tree of core_clk
# Each net keeps its driver pin, its loads, the rib that it hangs on and the branch: the cell
# whose clock input sits on that rib.
set port [$block findBTerm core_clk]
set nets {}
set sinks {}
set frontier [list [list [$port getNet] "" "" ""]]
while { [llength $frontier] } {
  set frontier [lassign $frontier entry]
  lassign $entry net driver rib branch
  if { [dict exists $nets $net] } continue
  set name [$net getName]
  if { [is_rib_net $name] } {
    set rib $name
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } continue
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "DIODE" } continue
    lappend loads $iterm
    set load_branch [expr { $rib eq $name ? $inst : $branch }]
    if { [$master isBlock] } {
      dict set sinks [pin_name $iterm] [list $iterm $net $rib $load_branch]
    } elseif { [string match *dlclkp* [$master getName]] && $pin eq "CLK" } {
      lappend frontier [list [[$inst findITerm GCLK] getNet] [$inst findITerm GCLK] $rib $load_branch]
    } else {
      set cell [sta::find_liberty_cell [$master getName]]
      if { $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter]) } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend frontier [list [$output getNet] $output $rib $load_branch]
          }
        }
      } else {
        dict set sinks [pin_name $iterm] [list $iterm $net $rib $load_branch]
      }
    }
  }
  dict set nets $net [list $driver $loads $rib $branch]
}
progress "core_clk tree: [dict size $nets] nets, [dict size $sinks] sinks"

# Measure the wire of each net: half perimeter and global route length
set guided 0
foreach net [dict keys $nets] {
  if { [llength [$net getGuides]] } {
    set guided 1
    break
  }
}
proc half_perimeter { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } continue
    lassign [pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] < 2 } {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr { double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu }]
}

# Route length per layer from the guides: a run of gcells on a layer counts as its long side
proc guide_length { net } {
  set length 0.0
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set run [expr { max([$box dx], [$box dy]) - min([$box dx], [$box dy]) }]
    set length [expr { $length + double($run) / $::dbu }]
    dict incr layers [[$guide getLayer] getName]
  }
  return [list $length $layers]
}

set wire {}
dict for {net info} $nets {
  set guide [expr { $guided ? [guide_length $net] : {0.0 {}} }]
  dict set wire $net [list [half_perimeter $net] {*}$guide]
}

# Arrivals and slews under each estimate
proc arrival { iterm } {
  set pin [sta::find_pin [pin_name $iterm]]
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return -1.0
  }
  return $value
}

proc slew { iterm } {
  set pin [sta::find_pin [pin_name $iterm]]
  set value [get_property $pin slew_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return -1.0
  }
  return $value
}

set modes [expr { $guided ? {placement global_routing} : {placement} }]
set figures {}
foreach mode $modes {
  estimate_parasitics -$mode
  sta::worst_slack_cmd max
  progress "arrivals with $mode parasitics"
  dict for {net info} $nets {
    lassign $info driver loads
    foreach iterm [concat [expr { $driver eq "" ? {} : [list $driver] }] $loads] {
      dict set figures $mode [pin_name $iterm] [list [arrival $iterm] [slew $iterm]]
    }
  }
}
set late [lindex $modes end]

proc figure { mode iterm index } {
  return [lindex [dict get $::figures $mode [pin_name $iterm]] $index]
}

proc net_line { net } {
  lassign [dict get $::nets $net] driver loads
  lassign [dict get $::wire $net] hpwl routed layers
  set line [format "%-44s %-28s %5d %7.0f %7.0f" [$net getName] \
    [expr { $driver eq "" ? "port" : [[[$driver getInst] getMaster] getName] }] [llength $loads] $hpwl $routed]
  foreach mode $::modes {
    set out [expr { $driver eq "" ? 0.0 : [figure $mode $driver 0] }]
    set latest 0.0
    set worst_slew 0.0
    foreach load $loads {
      set latest [expr { max($latest, [figure $mode $load 0]) }]
      set worst_slew [expr { max($worst_slew, [figure $mode $load 1]) }]
    }
    append line [format "  %6.3f %6.3f %6.3f" $out [expr { $latest - $out }] $worst_slew]
  }
  return $line
}

set channel [open $report_file w]
puts $channel "Clock branches of core_clk, $stage"
puts $channel ""
puts $channel "Database: $odb_file"
puts $channel "Estimates: [join $modes {, }] (slow corner, func)"
puts $channel ""

# Trunk, spine and rib nets
set header [format "%-44s %-28s %5s %7s %7s" Net Driver Loads "HPWL" "Route"]
foreach mode $modes {
  append header [format "  %-20s" "$mode: out wire slew"]
}
puts $channel "Upper tree nets (um, ns)"
puts $channel $header
dict for {net info} $nets {
  set name [$net getName]
  if { [regexp {^clk_fishbone_(trunk|spine_\w+|rib\d+_(north|south)(_\d+)?)_out$} $name] || $name eq "core_clk" } {
    puts $channel [net_line $net]
  }
}
puts $channel ""

# Branch arrivals: latest sink under each rib load
set branches {}
dict for {name info} $sinks {
  lassign $info iterm net rib branch
  foreach mode $modes {
    set value [figure $mode $iterm 0]
    set key [list $rib [$branch getName]]
    if { ![dict exists $branches $key $mode] } {
      dict set branches $key $mode [list $value $value 0.0 0]
    }
    lassign [dict get $branches $key $mode] earliest latest sum count
    dict set branches $key $mode [list [expr { min($earliest, $value) }] [expr { max($latest, $value) }] \
      [expr { $sum + $value }] [expr { $count + 1 }]]
  }
}
set rows {}
dict for {key entry} $branches {
  lassign $key rib branch
  set inst [$block findInst $branch]
  set row [list $rib $branch [[$inst getMaster] getName]]
  foreach mode $modes {
    lassign [dict get $entry $mode] earliest latest sum count
    lappend row $earliest $latest [expr { $sum / $count }] $count
  }
  lappend rows $row
}
puts $channel "Branches, latest first by $late estimate (ns)"
set header [format "%-36s %-44s %-22s %5s" Rib Branch Cell Sinks]
foreach mode $modes {
  append header [format "  %-20s" "$mode: min mean max"]
}
puts $channel $header
set index [expr { 4 + 4 * ([llength $modes] - 1) }]
foreach row [lsort -real -decreasing -index $index $rows] {
  lassign $row rib branch master
  set line [format "%-36s %-44s %-22s %5d" $rib $branch $master [lindex $row 6]]
  foreach offset [lrange {3 7} 0 [llength $modes]-1] {
    lassign [lrange $row $offset [expr { $offset + 2 }]] earliest latest mean
    append line [format "  %6.3f %6.3f %6.3f" $earliest $mean $latest]
  }
  puts $channel $line
}
puts $channel ""

# Slew at the sinks
puts $channel "Sink slew at the slow corner (ns)"
foreach mode $modes {
  set slews [lsort -real [lmap {name info} $sinks { figure $mode [lindex $info 0] 1 }]]
  set count_150 0
  set count_300 0
  foreach value $slews {
    if { $value > 0.15 } { incr count_150 }
    if { $value > 0.3 } { incr count_300 }
  }
  puts $channel [format "%-15s max %.3f, median %.3f, %d sinks above 0.150, %d above 0.300" $mode \
    [lindex $slews end] [lindex $slews [expr { [llength $slews] / 2 }]] $count_150 $count_300]
}
puts $channel ""

# Ribs: spread of their branches
puts $channel "Ribs (ns)"
set header [format "%-36s %8s %6s" Rib Branches Sinks]
foreach mode $modes {
  append header [format "  %-20s" "$mode: min mean max"]
}
puts $channel $header
set ribs {}
foreach row $rows {
  dict lappend ribs [lindex $row 0] $row
}
foreach rib [lsort -dictionary [dict keys $ribs]] {
  set members [dict get $ribs $rib]
  set line [format "%-36s %8d %6d" $rib [llength $members] [tcl::mathop::+ {*}[lmap row $members { lindex $row 6 }]]]
  foreach offset [lrange {3 7} 0 [llength $modes]-1] {
    set earliest [tcl::mathfunc::min {*}[lmap row $members { lindex $row $offset }]]
    set latest [tcl::mathfunc::max {*}[lmap row $members { lindex $row [expr { $offset + 1 }] }]]
    set sum 0.0
    set count 0
    foreach row $members {
      set sum [expr { $sum + [lindex $row [expr { $offset + 2 }]] * [lindex $row [expr { $offset + 3 }]] }]
      incr count [lindex $row [expr { $offset + 3 }]]
    }
    append line [format "  %6.3f %6.3f %6.3f" $earliest [expr { $sum / $count }] $latest]
  }
  puts $channel $line
}
puts $channel ""

# Paths to the latest sinks, stage by stage
proc driver_of { net } {
  return [lindex [dict get $::nets $net] 0]
}
set order [lsort -real -decreasing -index 1 [lmap {name info} $sinks { list $name [figure $::late [lindex $info 0] 0] }]]
set shown {}
foreach entry $order {
  lassign $entry name
  lassign [dict get $sinks $name] iterm net rib branch
  if { [dict exists $shown $branch] } continue
  dict set shown $branch 1
  if { [dict size $shown] > [setting CLOCK_PATHS 8] } break
  set path {}
  set load $iterm
  while { 1 } {
    set net [$load getNet]
    set driver [driver_of $net]
    lappend path [list $load $net]
    if { $driver eq "" } break
    lappend path [list $driver $net]
    set inst [$driver getInst]
    set load [expr { [string match *dlclkp* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : "" }]
    if { $load eq "" } {
      foreach candidate [$inst getITerms] {
        if { [$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [dict exists $nets [$candidate getNet]] } {
          set load $candidate
        }
      }
    }
  }
  puts $channel "Path to $name ($rib)"
  set header [format "  %-60s %-24s %7s %7s" Pin Cell HPWL Route]
  foreach mode $modes {
    append header [format "  %-14s" "$mode: arr slew"]
  }
  puts $channel $header
  foreach step [lreverse $path] {
    lassign $step pin net
    lassign [dict get $wire $net] hpwl routed
    set line [format "  %-60s %-24s %7.0f %7.0f" [pin_name $pin] [[[$pin getInst] getMaster] getName] $hpwl $routed]
    foreach mode $modes {
      append line [format "  %6.3f %6.3f" [figure $mode $pin 0] [figure $mode $pin 1]]
    }
    puts $channel $line
  }
  puts $channel ""
}

# Nets whose route runs furthest over their half perimeter
if { $guided } {
  puts $channel "Clock nets with the longest detours (um)"
  puts $channel [format "%-60s %5s %7s %7s %7s  %s" Net Loads HPWL Route Extra Layers]
  set detours {}
  dict for {net entry} $wire {
    lassign $entry hpwl routed layers
    lappend detours [list $net [expr { $routed - $hpwl }]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $detours] 0 39] {
    lassign $entry net extra
    lassign [dict get $wire $net] hpwl routed layers
    puts $channel [format "%-60s %5d %7.0f %7.0f %7.0f  %s" [$net getName] [llength [lindex [dict get $nets $net] 1]] \
      $hpwl $routed $extra $layers]
  }
  puts $channel ""
}
close $channel
progress "report in $report_file"
