# Snapshots of a routed block, to count what a stage changed

# Master, place and orientation of every cell but the fillers
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

# Place of every filler, which a metal-only change must leave alone
proc filler_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      lappend state [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return [lsort $state]
}

# Pin shapes of every signal net
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Size and extent of the wire of every signal net
proc net_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] {}
    } else {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire length] [$wire count] [$wire getLength] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $wires
}

# Counts of added, removed, resized and moved cells and of rerouted nets against a start
proc change_counts {start_cells start_wires} {
  set counts [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 nets_rerouted 0]
  set end_cells [cell_state]
  dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
      dict incr counts cells_added
    } elseif {[lindex $state 0] ne [lindex [dict get $start_cells $name] 0]} {
      dict incr counts cells_resized
    } elseif {$state ne [dict get $start_cells $name]} {
      dict incr counts cells_moved
    }
  }
  foreach name [dict keys $start_cells] {
    if {![dict exists $end_cells $name]} {
      dict incr counts cells_removed
    }
  }
  dict for {name wire} [net_wires] {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire} {
      dict incr counts nets_rerouted
    }
  }
  return $counts
}
