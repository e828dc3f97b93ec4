# Nets across the macro band, by the units that they join
#
# A net crosses the band when it has pins both west and east of it. Combinational cells carry no
# unit in their names, so each takes the unit of the named register or macro that drives its
# cone (source) and of the one that its cone reaches (sink).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CROSSINGS_STAGE).odb $::env(CROSSINGS_STAGE).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Band edges from the macros and their halos (unused below)
set band_left ""
set band_right ""
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    if {$band_left eq "" || $left < $band_left} {
      set band_left $left
    }
    if {$band_right eq "" || $right > $band_right} {
      set band_right $right
    }
  }
}
if {$band_left eq ""} {
  error "Crossings: no macro in the design"
}

# Unit of a named instance
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[string first . $name] < 0} {
    return ""
  }
  set unit [regsub {\.[^.]*$} $name {}]
  set unit [regsub -all {\[\d+\]} $unit {}]
  set unit [regsub {^u_datapath\.} $unit {}]
  if {$unit eq "u_datapath"} {
    return "input and output registers"
  }
  return $unit
}

set is_named {}
set unit {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    continue
  }
  set name_unit [unit_of [$inst getName]]
  if {$name_unit ne "" && ([$master isBlock] || [$master isSequential])} {
    dict set unit $inst $name_unit
  }
}

# Signal nets and their drivers and loads
set nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  lappend nets $net
}

# Sources forward through combinational cells, sinks backward, until nothing changes
foreach {direction key} {forward source backward sink} {
  set found {}
  dict for {inst name_unit} $unit {
    dict set found $inst $name_unit
  }
  set changed 1
  set rounds 0
  while {$changed && $rounds < 64} {
    set changed 0
    incr rounds
    foreach net $nets {
      set drivers {}
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {$direction eq "forward"} {
        set from $drivers
        set to $loads
      } else {
        set from $loads
        set to $drivers
      }
      set label ""
      foreach inst $from {
        if {[dict exists $found $inst]} {
          set label [dict get $found $inst]
          break
        }
      }
      if {$label eq ""} {
        continue
      }
      foreach inst $to {
        if {![dict exists $found $inst] && ![dict exists $unit $inst]} {
          dict set found $inst $label
          set changed 1
        }
      }
    }
  }
  set $key $found
}

# Cut lines through the middle of each macro column
set cuts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend cuts [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set cuts [lsort -integer $cuts]

# Nets across each cut, and by the units that they join
set per_cut [lrepeat [llength $cuts] 0]
set crossings {}
set scan 0
foreach net $nets {
  set xs {}
  set driver ""
  set sink_units {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] ok x y
    } else {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend xs $x
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal] && [dict exists $sink $inst]} {
      dict set sink_units [dict get $sink $inst] 1
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    lappend xs $x
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set count 0
  set index 0
  foreach cut $cuts {
    if {$low < $cut && $high > $cut} {
      incr count
      lset per_cut $index [expr {[lindex $per_cut $index] + 1}]
    }
    incr index
  }
  if {$count == 0} {
    continue
  }
  if {[string match *scan* [$net getName]]} {
    incr scan $count
    continue
  }
  set from [expr {$driver ne "" && [dict exists $source $driver] ? [dict get $source $driver] : "port"}]
  set to [join [lsort [dict keys $sink_units]] ", "]
  if {$to eq ""} {
    set to "port"
  }
  dict incr crossings [list $from $to] $count
}

set report_file [open $::env(CROSSINGS_REPORT) w]
proc tell {line} {
  upvar report_file report_file
  puts $line
  puts $report_file $line
}
set total [tcl::mathop::+ {*}$per_cut]
tell [format "Nets across the macro columns: %.1f a column on average, %d at most (scan %.1f a column)" \
  [expr {double($total) / [llength $cuts]}] [tcl::mathfunc::max {*}$per_cut] [expr {double($scan) / [llength $cuts]}]]
tell "  by column from the west: [join $per_cut { }]"
tell "  at x = [join [lmap cut $cuts {format %.1f [expr {double($cut) / $dbu}]}] { }] um"
tell "By the units that they join, nets a column on average"
foreach entry [lsort -integer -decreasing -index 1 [lmap {key count} $crossings {list $key $count}]] {
  lassign $entry key count
  set share [expr {double($count) / [llength $cuts]}]
  if {$share < 1.0} {
    continue
  }
  tell [format "  %7.1f  %s -> %s" $share [lindex $key 0] [lindex $key 1]]
}
close $report_file
