# Release 1.2: spare-cell groups in release 1.1's routed block, with the function unchanged

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layout_state.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPARE_START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(DPD_SDC_FILE)
set_propagated_clock [all_clocks]

# Group contents: kind, master and count
# Inputs of the gates that a fix most often needs as AND or OR terms are tied low, the rest high,
# so that neither tie cell drives more than about twenty pins.
set group_cells {
  nand2 NAND2x1_ASAP7_75t_R 4 low
  nor2  NOR2x1_ASAP7_75t_R  4 high
  aoi22 AOI22x1_ASAP7_75t_R 1 low
  oai22 OAI22x1_ASAP7_75t_R 1 high
  inv   INVx1_ASAP7_75t_R   2 low
  xor2  XOR2x2_ASAP7_75t_R  1 high
  buf   BUFx4_ASAP7_75t_R   1 low
  sdfh  SDFHx1_ASAP7_75t_R  1 low
}
set tie_cells {tielo TIELOx1_ASAP7_75t_R L tiehi TIEHIx1_ASAP7_75t_R H}

# Grid pitch of each floorplan band, and the room that a group and the trap loop keep
# (specification, Sizes and margins). The datapath band east of the macros is within a point of
# the floorplan's 60% limit, so it takes the groups at twice the pitch of the macro band.
set bands {
  0.00 0.10 7.5
  0.10 0.43 15.0
  0.43 0.95 30.0
  0.95 1.00 15.0
}
set grid_lines 4
set group_reach_um 3.0
set loop_margin_um 3.0
set loop_registers_pattern *trap_state*

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Grid over the core, columns spread evenly across each band
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns {}
set column_pitch [dict create]
foreach {west east pitch_um} $bands {
  set left [expr {[$core xMin] + round($west * $core_width)}]
  set right [expr {[$core xMin] + round($east * $core_width)}]
  set count [expr {max(1, round(double($right - $left) / [um $pitch_um]))}]
  set pitch [expr {($right - $left) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$left + $pitch * $i + $pitch / 2}]
    lappend columns $x
    dict set column_pitch $x $pitch
  }
  puts [format "spare_cells: band %.0f-%.0f%%, %d columns %.2f um apart" [expr {100 * $west}] [expr {100 * $east}] \
    $count [expr {double($pitch) / $::dbu}]]
}
set lines {}
for {set i 0} {$i < $grid_lines} {incr i} {
  lappend lines [expr {[$core yMin] + $core_height * (2 * $i + 1) / (2 * $grid_lines)}]
}
puts [format "spare_cells: grid of %d columns and %d lines %.2f um apart" [llength $columns] [llength $lines] \
  [expr {$core_height / double($grid_lines * $dbu)}]]

# Areas that no group may touch: macros with their halos, and the trap state's loop
set blocked {}
set halo_x [um $::env(MACRO_ROWS_HALO_X)]
set halo_y [um $::env(MACRO_ROWS_HALO_Y)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list macro [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

# The loop is every cell that lies both behind a trap-state register and ahead of one.
set loop_registers [lmap cell [all_registers -cells] {
  expr {[string match $loop_registers_pattern [get_full_name $cell]] ? $cell : [continue]}
}]
if {![llength $loop_registers]} {
  error "spare_cells: no register matches $loop_registers_pattern"
}
set loop_outputs {}
set loop_inputs {}
foreach cell $loop_registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      lappend loop_outputs $pin
    } elseif {[get_property $pin lib_pin_name] eq "D"} {
      lappend loop_inputs $pin
    }
  }
}
set ahead {}
foreach cell [get_fanout -from $loop_outputs -only_cells] {
  dict set ahead [get_full_name $cell] 1
}
set loop_cells {}
foreach cell [get_fanin -to $loop_inputs -only_cells] {
  if {[get_full_name $cell] ne "" && [dict exists $ahead [get_full_name $cell]]} {
    lappend loop_cells [get_full_name $cell]
  }
}
set margin [um $loop_margin_um]
set loop_box {}
foreach name $loop_cells {
  set box [[$block findInst $name] getBBox]
  if {![llength $loop_box]} {
    set loop_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $loop_box x0 y0 x1 y1
    set loop_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $loop_box x0 y0 x1 y1
lappend blocked [list loop trap_state [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts [format "spare_cells: trap loop of %d cells in (%.2f %.2f) (%.2f %.2f) um, kept free with %.1f um round it" \
  [llength $loop_cells] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
  [expr {double($y1) / $dbu}] $loop_margin_um]

# A grid point whose group box would touch a blocked area moves along its line to the nearest
# place that is clear, within half a pitch. Between the staggered macros the channels are only
# a little wider than a group, so most of the macro band gets its groups there.
set reach [um $group_reach_um]
proc blocked_by {x y} {
  global blocked reach
  foreach area $blocked {
    lassign $area kind name bx0 by0 bx1 by1
    if {$x + $reach > $bx0 && $x - $reach < $bx1 && $y + $reach > $by0 && $y - $reach < $by1} {
      return "$kind $name"
    }
  }
  return ""
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set groups {}
set skipped {}
set shifted 0
foreach y $lines {
  set taken {}
  foreach x $columns {
    set pitch [dict get $column_pitch $x]
    set hit [blocked_by $x $y]
    set place {}
    if {$hit eq ""} {
      set place $x
    } else {
      for {set step $site_width} {$step <= $pitch / 2 && ![llength $place]} {incr step $site_width} {
        foreach candidate [list [expr {$x - $step}] [expr {$x + $step}]] {
          if {![llength $place] && [blocked_by $candidate $y] eq ""} {
            set place $candidate
          }
        }
      }
    }
    if {![llength $place]} {
      lappend skipped [list $x $y $hit]
      continue
    }
    set near [lmap other $taken {expr {abs($other - $place) < $pitch / 2 ? $other : [continue]}}]
    if {[llength $near]} {
      lappend skipped [list $x $y "a group already near"]
      continue
    }
    if {$place != $x} {
      incr shifted
    }
    lappend taken $place
    lappend groups [list $place $y]
  }
}
foreach point $skipped {
  lassign $point x y hit
  puts [format "spare_cells: grid point (%.2f %.2f) um left out, on %s" [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $hit]
}
puts "spare_cells: [llength $groups] groups, $shifted of them moved off a blocked grid point,\
  [llength $skipped] grid points left out"

# Free sites, from the fillers of the start block
# Each row's runs of adjacent fillers are merged into free segments.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows $row_y [list $row [$row getOrient] [[$row getSite] getWidth] [[$row getSite] getHeight]]
}
set fill_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend fill_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set free {}
dict for {row_y spans} $fill_boxes {
  if {![dict exists $rows $row_y]} {
    error "spare_cells: filler at y [expr {double($row_y) / $dbu}] um on no row"
  }
  set segments {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span sx0 sx1
    if {[llength $segments] && [lindex $segments end 1] == $sx0} {
      lset segments end 1 $sx1
    } else {
      lappend segments [list $sx0 $sx1]
    }
  }
  dict set free $row_y $segments
}

# Sites of one cell: the free segment nearest the group's centre that takes it
# The chosen stretch is cut out of its segment, so the next cell cannot take it again.
proc take_site {x y width} {
  global free rows reach
  set best {}
  dict for {row_y segments} $free {
    if {abs($row_y - $y) > 3 * $reach} {
      continue
    }
    set site [lindex [dict get $rows $row_y] 2]
    set index 0
    foreach segment $segments {
      lassign $segment sx0 sx1
      if {$sx1 - $sx0 >= $width} {
        set want [expr {$x - $width / 2}]
        set left [expr {min(max($want, $sx0), $sx1 - $width)}]
        set left [expr {$sx0 + (($left - $sx0) / $site) * $site}]
        set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + [lindex [dict get $rows $row_y] 3] / 2 - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $row_y $index $left]
        }
      }
      incr index
    }
  }
  if {![llength $best]} {
    error "spare_cells: no free site for a cell of width $width"
  }
  lassign $best distance row_y index left
  set segments [dict get $free $row_y]
  lassign [lindex $segments $index] sx0 sx1
  set pieces {}
  if {$left > $sx0} {
    lappend pieces [list $sx0 $left]
  }
  if {$left + $width < $sx1} {
    lappend pieces [list [expr {$left + $width}] $sx1]
  }
  dict set free $row_y [lreplace $segments $index $index {*}$pieces]
  return [list $left $row_y [lindex [dict get $rows $row_y] 1]]
}

# Start
set start_cells [cell_state]
set start_pins [net_pins]
set start_wires [net_wires]
set loop_nets {}
foreach name $loop_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set loop_nets [$net getName] 1
    }
  }
}

remove_fillers
global_route -start_incremental

# Groups, the largest cells first so that the flop sits nearest the centre
set spares {}
set spread_worst 0
set group_index 0
foreach point $groups {
  lassign $point x y
  set group [format "g%02d" $group_index]
  set placed {}
  foreach {kind master_name pin} $tie_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_0"]
    set net [odb::dbNet_create $block "spare_${group}_[expr {$pin eq "L" ? "low" : "high"}]"]
    [$inst findITerm $pin] connect $net
    lappend placed $inst
  }
  set low [$block findNet "spare_${group}_low"]
  set high [$block findNet "spare_${group}_high"]
  foreach {kind master_name count level} $group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_cells: no master $master_name"
    }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$i"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect [expr {$level eq "low" ? $low : $high}]
        }
      }
      lappend placed $inst
    }
  }
  set order [lsort -integer -decreasing -index 0 [lmap inst $placed {list [[$inst getMaster] getWidth] $inst}]]
  foreach entry $order {
    set inst [lindex $entry 1]
    lassign [take_site $x $y [lindex $entry 0]] left row_y orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    set box [$inst getBBox]
    set spread [expr {max(abs(([$box xMin] + [$box xMax]) / 2 - $x), abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
    set spread_worst [expr {max($spread_worst, $spread)}]
  }
  incr group_index
}
puts [format "spare_cells: %d spares in %d groups, every cell within %.2f um of its group's centre" \
  [llength $spares] [llength $groups] [expr {double($spread_worst) / $dbu}]]

# Legality of the spares, every start cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [lmap inst $spares {$inst getLocation}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set legalized 0
foreach inst $spares location $before {
  if {[$inst getLocation] ne $location} {
    incr legalized
  }
}
puts "spare_cells: $legalized spares moved by legalization"

# Tie wiring
set repinned 0
dict for {name terms} [net_pins] {
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $terms} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr repinned
}
global_route -end_incremental
puts "spare_cells: $repinned nets with new or changed pins"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_spare_cells_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Routing checks
set drc_report $::env(REPORTS_DIR)/6_spare_cells_drc.rpt
drt::check_drc -output_file $drc_report
set handle [open $drc_report r]
set routing_violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_spare_cells_antennas.log]
source $::env(ECO_WIRING_TCL)
set unrouted 0
foreach net [$block getNets] {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && $terms > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "spare_cells: $routing_violations routing violations, $antenna_violations antenna violations,\
  $wiring_faults wiring faults, $unrouted unrouted nets"

# Changes against the start, and loop nets whose wires the ties moved
set counts [change_counts $start_cells $start_wires]
dict with counts {}
set end_wires [net_wires]
set loop_nets_rerouted 0
foreach name [dict keys $loop_nets] {
  if {[dict get $start_wires $name] ne [dict get $end_wires $name]} {
    incr loop_nets_rerouted
    puts "spare_cells: trap loop net $name rerouted"
  }
}
set group_count [llength $groups]
set spare_count [llength $spares]
puts "spare_cells: $cells_added cells added, $cells_removed removed, $cells_resized resized, $cells_moved moved,\
  $nets_rerouted nets rerouted, $loop_nets_rerouted of [dict size $loop_nets] trap loop nets rerouted"

# Outputs
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef

# Summary for make
set summary [open $::env(REPORTS_DIR)/6_spare_cells_summary.txt w]
puts $summary "# Written by eco/spare_cells.tcl"
foreach name {group_count spare_count cells_added cells_removed cells_resized cells_moved nets_rerouted \
    loop_nets_rerouted legalized routing_violations antenna_violations wiring_faults unrouted} {
  puts $summary "$name [set $name]"
}
close $summary

set expected [expr {$group_count * 17}]
if {$spare_count != $expected || $cells_added != $expected} {
  error "spare_cells: $spare_count spares and $cells_added cells added, against $expected for $group_count groups"
}
if {$cells_removed + $cells_moved + $cells_resized + $loop_nets_rerouted + $routing_violations + $antenna_violations \
    + $wiring_faults + $unrouted > 0} {
  error "spare_cells: the result misses, see above"
}
