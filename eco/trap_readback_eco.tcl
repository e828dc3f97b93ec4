# Release 1.2.1: TRAP[11:8] read-back as a metal-only change on release 1.2's routed block
#
# The mapped cone's gates are bound to the nearest unused spares of their kind, taken off their
# ties and wired in. No cell is added, removed, moved or resized, and the fill stays as it is.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layout_state.tcl]
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(DPD_SDC_FILE)
set_propagated_clock [all_clocks]

# Mapped cone
set endpoints {}
set boundary [dict create]
set gates {}
set handle [open $::env(READBACK_SPARE_MAP) r]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    endpoint { lappend endpoints [lrange $line 1 end] }
    boundary { dict set boundary [lindex $line 1] [lindex $line 2] }
    gate { lappend gates [lrange $line 1 end] }
    default { error "trap_readback_eco: cannot read the line {$line}" }
  }
}
close $handle
puts "trap_readback_eco: [llength $gates] gates, [dict size $boundary] boundary nets, [llength $endpoints] endpoints"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "trap_readback_eco: no cell $name in the start block"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Unused spares by kind
# A spare is unused while every input sits on a tie net of its own group.
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
    continue
  }
  if {$kind in {tielo tiehi}} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni [list "spare_${group}_low" "spare_${group}_high"]} {
        set used 1
      }
    }
  }
  if {!$used} {
    dict lappend free_spares $kind $inst
  }
}
dict for {kind insts} $free_spares {
  puts "trap_readback_eco: [llength $insts] unused $kind spares"
}

# Start
set start_cells [cell_state]
set start_fill [filler_state]
set start_pins [net_pins]
set start_wires [net_wires]

# Layout net of each boundary label
proc output_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "trap_readback_eco: cell $inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_[regsub -all {[^A-Za-z0-9]+} ${inst_name}_$pin _]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "trap_readback_eco: no net on port $name"
  }
  return [$bterm getNet]
}

# A constant takes the tie of the group of the spare that reads it. An inverse boundary is the
# start net itself, since the mapped gates already take its complement.
proc layout_net {name group} {
  global boundary net_of
  if {[dict exists $net_of $name]} {
    return [dict get $net_of $name]
  }
  if {![dict exists $boundary $name]} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_readback_[regsub -all {[^A-Za-z0-9]+} $name _]"]
    dict set net_of $name $net
    return $net
  }
  set label [dict get $boundary $name]
  if {![regexp {^(\w+):(.*)$} $label -> kind rest]} {
    error "trap_readback_eco: boundary label $label"
  }
  switch -- $kind {
    reg - macro - gate - equal - inverse {
      if {![regexp {^(.*)/([^/]+)$} $rest -> inst_name pin]} {
        error "trap_readback_eco: boundary label $label"
      }
      set net [output_net $inst_name $pin]
    }
    port { set net [port_net $rest] }
    const {
      set level [expr {$rest eq "1" ? "high" : "low"}]
      return [[ord::get_db_block] findNet "spare_${group}_$level"]
    }
    default { error "trap_readback_eco: boundary $label cannot be wired by metal alone" }
  }
  dict set net_of $name $net
  return $net
}
set net_of [dict create]

# Wanted place of each gate: the mean of the start cells and pins that it connects to, the other
# gates of the cone settling between them
set anchors [dict create]
foreach gate $gates {
  lassign $gate name kind pins
  set points {}
  foreach {pin net_name} $pins {
    if {[dict exists $boundary $net_name]} {
      set label [dict get $boundary $net_name]
      if {[regexp {^(reg|macro|gate|equal|inverse):(.*)/[^/]+$} $label -> label_kind inst_name]} {
        lappend points [center [find_inst $inst_name]]
      }
    }
  }
  foreach endpoint $endpoints {
    lassign $endpoint endpoint_kind target net_name
    if {$endpoint_kind ne "port" && [lsearch -exact $pins $net_name] >= 0} {
      regexp {^(.*)/([^/]+)$} $target -> inst_name pin
      lappend points [center [find_inst $inst_name]]
    }
  }
  dict set anchors $name $points
}
set cone_anchor [mean [concat {*}[dict values $anchors]]]
set position [dict create]
foreach gate $gates {
  set name [lindex $gate 0]
  set points [dict get $anchors $name]
  dict set position $name [expr {[llength $points] ? [mean $points] : $cone_anchor}]
}
for {set round 0} {$round < 200} {incr round} {
  foreach gate $gates {
    lassign $gate name kind pins
    set points [dict get $anchors $name]
    foreach other $gates {
      if {[lindex $other 0] eq $name} {
        continue
      }
      foreach {pin net_name} $pins {
        if {![dict exists $boundary $net_name] && [lsearch -exact [lindex $other 2] $net_name] >= 0} {
          lappend points [dict get $position [lindex $other 0]]
          break
        }
      }
    }
    if {[llength $points]} {
      dict set position $name [mean $points]
    }
  }
}

# Binding, the gates with the fewest spares of their kind first
set order [lsort -integer -index 0 [lmap gate $gates {
  list [llength [expr {[dict exists $free_spares [lindex $gate 1]] ? [dict get $free_spares [lindex $gate 1]] : {}}]] $gate
}]]
set bound [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach entry $order {
  lassign [lindex $entry 1] name kind pins
  if {![dict exists $free_spares $kind] || ![llength [dict get $free_spares $kind]]} {
    error "trap_readback_eco: no unused $kind spare left for $name"
  }
  lassign [dict get $position $name] x y
  set best {}
  foreach inst [dict get $free_spares $kind] {
    lassign [center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  lassign $best distance inst
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $inst]
  dict set bound $name $inst
  puts [format "trap_readback_eco: %s (%s) on %s, %.1f um from its wanted place" $name $kind [$inst getName] \
    [expr {double($distance) / $dbu}]]
}

# Rewiring
# Every input leaves its tie before any is connected, so that a gate fed by another gate of the
# cone finds that gate's output net already made.
global_route -start_incremental
foreach gate $gates {
  lassign $gate name kind pins
  set inst [dict get $bound $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
}
foreach gate $gates {
  lassign $gate name kind pins
  set inst [dict get $bound $name]
  regexp {^spare_(g\d+)_} [$inst getName] -> group
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "trap_readback_eco: [$inst getName] has no pin $pin"
    }
    $iterm connect [layout_net $net_name $group]
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "trap_readback_eco: input [$mterm getName] of [$inst getName] left open"
    }
  }
}

# Changed endpoints move to the new cone; the old cone's cells stay in place, unread
foreach endpoint $endpoints {
  lassign $endpoint kind target net_name
  if {$kind eq "port"} {
    error "trap_readback_eco: endpoint port $target is not expected in this change"
  }
  regexp {^(.*)/([^/]+)$} $target -> inst_name pin
  set iterm [[find_inst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [layout_net $net_name none]
}

# Wires of the nets whose pins changed
set repinned 0
dict for {name terms} [net_pins] {
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr repinned
}
global_route -end_incremental
puts "trap_readback_eco: $repinned nets with changed pins"

# Detailed routing
# Antenna diodes would be new cells, so a violation is reported and not repaired.
detailed_route -output_drc $::env(REPORTS_DIR)/6_trap_readback_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Routing checks
set drc_report $::env(REPORTS_DIR)/6_trap_readback_drc.rpt
drt::check_drc -output_file $drc_report
set handle [open $drc_report r]
set routing_violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_trap_readback_antennas.log]
source $::env(ECO_WIRING_TCL)
set unrouted 0
foreach net [$block getNets] {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && $terms > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "trap_readback_eco: $routing_violations routing violations, $antenna_violations antenna violations,\
  $wiring_faults wiring faults, $unrouted unrouted nets"

# Changes against the start
set counts [change_counts $start_cells $start_wires]
dict with counts {}
set fill_changed [expr {[filler_state] ne $start_fill}]
set spares_used [dict size $bound]
set groups_used [lsort -unique [lmap inst [dict values $bound] {regsub {^spare_(g\d+)_.*$} [$inst getName] {\1}}]]
puts "trap_readback_eco: $cells_added cells added, $cells_removed removed, $cells_resized resized, $cells_moved moved,\
  $nets_rerouted nets rerouted, fill [expr {$fill_changed ? "changed" : "unchanged"}]"
puts "trap_readback_eco: $spares_used spares used in [llength $groups_used] groups ([join $groups_used {, }])"

# Outputs
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Timing at both corners, and the slack of the changed endpoints
set misses 0
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    set worst [get_property $path slack]
    puts [format "trap_readback_eco: %s %-5s WNS %7.1f ps" $corner $check $worst]
    if {$worst < 0} {
      incr misses
    }
  }
}
foreach endpoint $endpoints {
  set pin [get_pins [lindex $endpoint 1]]
  foreach {corner delay} {slow max fast min} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
    puts [format "trap_readback_eco: %s %s slack %.1f ps" [lindex $endpoint 1] \
      [expr {$delay eq "max" ? "setup at SS" : "hold at FF"}] [get_property $path slack]]
  }
}
set timing_file $::env(REPORTS_DIR)/6_trap_readback_timing.rpt
report_checks -path_delay max -corner slow > $timing_file
report_checks -path_delay min -corner fast >> $timing_file

# Summary for make
set summary [open $::env(REPORTS_DIR)/6_trap_readback_summary.txt w]
puts $summary "# Written by eco/trap_readback_eco.tcl"
foreach name {spares_used cells_added cells_removed cells_resized cells_moved nets_rerouted fill_changed \
    routing_violations antenna_violations wiring_faults unrouted misses} {
  puts $summary "$name [set $name]"
}
dict for {name inst} $bound {
  puts $summary "spare $name [$inst getName] [[$inst getMaster] getName]"
}
close $summary

if {$cells_added + $cells_removed + $cells_resized + $cells_moved + $fill_changed + $routing_violations \
    + $antenna_violations + $wiring_faults + $unrouted + $misses > 0} {
  error "trap_readback_eco: the result misses, see above"
}
