# Memory lane names

# memory_map names word W's bit J of a memory MEMORY[W][J], with J counted over the lanes that opt_mem
# kept. These procedures give those flip-flops the RTL's lane numbers again.

# {module/memory {width size}} of every memory before synthesis, from the checkpoint
proc memory_shapes { checkpoint } {
  set shapes [dict create]
  set channel [open $checkpoint]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^module \\?(\S+)$} $line -> module] } {
      continue
    }
    if { [regexp {^\s*memory(?: width (\d+))?(?: offset -?\d+)?(?: size (\d+))? \\?(\S+)$} $line -> width size memid] } {
      dict set shapes $module/$memid [list [expr { $width eq "" ? 1 : $width }] [expr { $size eq "" ? 0 : $size }]]
    }
  }
  close $channel
  return $shapes
}

# {module/memory {width size}} of every memory as memory_map took it, from its report in the log
proc mapped_shapes { log } {
  set shapes [dict create]
  set channel [open $log]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^Mapping memory \\?(\S+) in module \\?(\S+):$} $line -> memid module] } {
      set memory $module/$memid
    } elseif { [regexp {^\s*created (\d+) \$dff cells and (\d+) static cells of width (\d+)\.$} $line -> flops static width] } {
      dict set shapes $memory [list $width [expr { $flops + $static }]]
    }
  }
  close $channel
  return $shapes
}

# {module/memory {the RTL lane of each kept lane}} of each memory that opt_mem narrowed, from opt_mem's
# own report in the log, or "reshaped" where a lane lies beyond the width: a memory pass reshaped it
# between two runs. Within one run of opt_mem, lane numbers count the lanes before that run.
proc memory_lanes { shapes log } {
  set names [dict create]
  dict for {memory shape} $shapes {
    lassign [split $memory /] module memid
    dict set names "$module.$memid" $memory
  }
  set lanes [dict create]
  set removed [dict create]
  set channel [open $log]
  foreach line [concat [split [read $channel] \n] {{Executing OPT_MEM pass}}] {
    if { [string match {*Executing OPT_MEM pass*} $line] } {
      dict for {memory gone} $removed {
        if { ![dict exists $lanes $memory] } {
          set kept {}
          for { set lane 0 } { $lane < [lindex [dict get $shapes $memory] 0] } { incr lane } { lappend kept $lane }
          dict set lanes $memory $kept
        }
        set kept [dict get $lanes $memory]
        foreach lane [lsort -integer -decreasing -unique $gone] {
          if { $kept eq "reshaped" || $lane >= [llength $kept] } {
            set kept reshaped
            break
          }
          set kept [lreplace $kept $lane $lane]
        }
        dict set lanes $memory $kept
      }
      set removed [dict create]
    } elseif { [regexp {^(.*): removing const-\S+ lane (\d+)$} $line -> name lane] } {
      if { ![dict exists $names $name] } { error "memory lanes: opt_mem narrowed $name, which is no memory of the RTL" }
      dict lappend removed [dict get $names $name] $lane
    }
  }
  close $channel
  return $lanes
}

# Rename each flip-flop MEMORY[W][J]$TYPE of a narrowed memory, and the wire MEMORY[W][J] that it
# drives, after the RTL lane that it holds. Only names change. mapped gives each memory's {width size}
# as memory_map took it. Returns the lines of a report.
proc rename_memory_lanes { shapes lanes mapped } {
  set report {}
  dict for {memory kept} $lanes {
    lassign [dict get $shapes $memory] width size
    if { $kept eq "reshaped" } {
      set shape [expr { [dict exists $mapped $memory] ? [join [dict get $mapped $memory] " x "] : "no flip-flops" }]
      lappend report "$memory: narrowed by opt_mem after memory passes reshaped it from $width x $size (mapped as $shape): names left as they are"
      continue
    }
    # A memory that lost only lanes at its top keeps the RTL's numbering
    if { ![llength $kept] || [lindex $kept end] == [llength $kept] - 1 } {
      lappend report "$memory: the lowest [llength $kept] of $width lanes kept: names left as they are"
      continue
    }
    if { ![dict exists $mapped $memory] || [dict get $mapped $memory] ne [list [llength $kept] $size] } {
      error "memory lanes: $memory, $width x $size with [llength $kept] lanes kept, was not mapped as [llength $kept] x $size"
    }
    lassign [split $memory /] module memid
    set pattern "^[regsub -all {[][\\$.*+?(){}^|]} $memid {\\&}]\\\[(\\d+)\\\]\\\[(\\d+)\\\]"
    set flops [tee -q -s result.string select -list $module/t:*DFF* $module/t:*df* %u]
    set cells [dict create]
    set wires [dict create]
    foreach name [tee -q -s result.string select -list $module/*] {
      set name [string range $name [string length $module/] end]
      if { [regexp "$pattern\(\\$\\S*\)\$" $name -> word lane suffix] } {
        if { "$module/$name" ni $flops } { error "memory lanes: $module/$name is no flip-flop" }
        dict set cells $word $lane $suffix
      } elseif { [regexp "$pattern\$" $name -> word lane] } {
        dict set wires $word $lane 1
      }
    }
    if { ![dict size $cells] } { error "memory lanes: $memory has no flip-flops named after it" }
    set renamed 0
    set absent 0
    yosys cd $module
    dict for {word bits} $cells {
      # Lanes that opt found constant or merged have no flip-flop left
      set last [lindex [lsort -integer [dict keys $bits]] end]
      if { $word >= $size || $last >= [llength $kept] } {
        error "memory lanes: $memory has a flip-flop for word $word, lane $last, where $size words of [llength $kept] lanes were mapped"
      }
      # From the top down, so that no new name is still taken
      for { set lane [expr { [llength $kept] - 1 }] } { $lane >= 0 } { incr lane -1 } {
        set original [lindex $kept $lane]
        if { ![dict exists $bits $lane] } {
          incr absent
        } elseif { $original != $lane } {
          set suffix [dict get $bits $lane]
          yosys rename "$memid\[$word\]\[$lane\]$suffix" "$memid\[$word\]\[$original\]$suffix"
          if { [dict exists $wires $word $lane] } {
            yosys rename "$memid\[$word\]\[$lane\]" "$memid\[$word\]\[$original\]"
          }
          incr renamed
        }
      }
    }
    yosys cd ..
    lappend report "$memory: [llength $kept] of $width lanes kept in [dict size $cells] of $size words; $renamed flip-flops renamed, $absent lanes with no flip-flop"
    lappend report "  kept lanes: $kept"
  }
  return $report
}
