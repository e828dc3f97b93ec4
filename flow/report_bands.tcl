# Cells, routing demand, wire and placement figures of a layout by band of the core width

# A session that has routed a copy of a database afresh measures the block that it holds.
if {[[ord::get_db] getChip] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(BANDS_DB)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

# Demand needs a global route in the database and wires a detailed one, so each is asked for by name.
set sections [expr {[info exists ::env(BANDS_SECTIONS)] ? $::env(BANDS_SECTIONS) : "cells wires places loop"}]
foreach section $sections {
  if {$section ni {cells demand wires places loop}} {
    error "bands: unknown section $section"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc um2 {value} {
  return [expr {double($value) / ($::dbu * $::dbu)}]
}

proc overlap {low high start end} {
  return [expr {max(0, min($high, $end) - max($low, $start))}]
}

# Macros and their halos, clipped at the core edge
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list $inst \
      [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
      [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]]
  }
}
if {![llength $macros]} {
  error "bands: no macro in $::env(BANDS_DB)"
}
set macro_west [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]
set macro_east [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]

# Band sets
# The floorplan set cuts the core at fixed shares of its width. The halo set moves the macro band's
# edges to the outer halos, so that the west band holds no macro area at all.
proc at_share {share} {
  return [expr {$::core_left + round($share * $::core_width)}]
}
set band_names {west macro datapath output}
set band_sets [dict create \
  floorplan [list [$core xMin] [at_share 0.10] [at_share 0.43] [at_share 0.95] [$core xMax]] \
  halo      [list [$core xMin] $macro_west $macro_east [at_share 0.95] [$core xMax]]]

puts [format "bands: %s, core (%.3f %.3f) (%.3f %.3f) um, %d macros with %.1f um halos" \
  [file tail $::env(BANDS_DB)] [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] \
  [llength $macros] [um $halo_x]]
dict for {set_name edges} $band_sets {
  set spans {}
  foreach name $band_names low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    lappend spans [format "%s %.3f-%.3f" $name [um $low] [um $high]]
  }
  puts "bands: $set_name set, [join $spans {, }] um"
}

# Index of the band that holds x
proc band_at {set_name x} {
  set edges [dict get $::band_sets $set_name]
  for {set i 0} {$i < 3} {incr i} {
    if {$x < [lindex $edges [expr {$i + 1}]]} {
      return $i
    }
  }
  return 3
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cell classes by name
# Synthesized registers and gates carry their unit in their names, cells that the flow adds carry
# the name of the step that added them, and synthesized logic carries no name.
proc name_class {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^u_datapath\.g_branch\[(\d+)\]\.g_lane\[\d+\]\.(u_\w+)} $name -> branch part]} {
    return [list unit "g_branch\[$branch\] $part"]
  }
  foreach {pattern unit} {
    {^u_datapath\.g_magnitude}     g_magnitude
    {^u_datapath\.u_index_history} u_index_history
    {^u_datapath\.u_trap_state}    u_trap_state
    {^u_datapath\.u_sample_history} u_sample_history
    {^u_datapath\.u_config_pipeline} u_config_pipeline
    {^u_datapath\.g_output}        "output stage"
    {^u_datapath\.}                "datapath input and valid"
    {^u_apb_regs\.}                u_apb_regs
    {^u_config_sync\.}             u_config_sync
    {^u_}                          "resets and clock muxes"
  } {
    if {[regexp $pattern $name]} {
      return [list unit $unit]
    }
  }
  foreach {pattern class} {
    {^spare_}                                   spares
    {^hold\d+$}                                 "hold buffers"
    {^(rebuffer|load_slew|split)\d+$}           "repair buffers"
    {^(clkbuf_|clkload|macro_clock_buffer_)}     "clock tree"
    {^scan_en_}                                 "scan enable tree"
    {^(input|output)\d+$}                       "port buffers"
  } {
    if {[regexp $pattern $name]} {
      return [list flow $class]
    }
  }
  return [list logic ""]
}

# Standard cells, taps and their classes
set cells {}
set taps {}
set class_of {}
set unit_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    lappend taps $inst
    continue
  }
  lassign [name_class [$inst getName]] kind label
  lappend cells $inst
  if {$kind eq "unit"} {
    dict set unit_of $inst $label
    dict set class_of $inst $label
  } elseif {$kind eq "flow"} {
    dict set class_of $inst $label
  }
}
foreach macro $macros {
  set inst [lindex $macro 0]
  dict set unit_of $inst [lindex [name_class [$inst getName]] 1]
}

# Output ports take the unit that drives them
proc port_unit {name} {
  if {[string match dac_* $name]} {
    return "output stage"
  }
  if {[string match apb_* $name]} {
    return u_apb_regs
  }
  return ""
}

# Loads of an instance: other instances and output ports on its output nets
proc loads_of {inst} {
  set loads {}
  set ports {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        lappend loads [$load getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      set unit [port_unit [$bterm getName]]
      if {$unit ne ""} {
        lappend ports $unit
      }
    }
  }
  return [list $loads $ports]
}

# Unnamed logic and every buffer that the flow added take the unit that most of their loads
# belong to, found depth first from the loads backwards. The stack is the path of the walk, and a
# load already on it (a loop through an unnamed register) does not vote.
proc resolve {start} {
  global unit_of
  set stack [list $start]
  set on_path [dict create $start 1]
  set loads_cache {}
  while {[llength $stack]} {
    set inst [lindex $stack end]
    if {![dict exists $loads_cache $inst]} {
      dict set loads_cache $inst [loads_of $inst]
    }
    lassign [dict get $loads_cache $inst] loads ports
    set next ""
    foreach load $loads {
      if {![dict exists $unit_of $load] && ![dict exists $on_path $load]} {
        set next $load
        break
      }
    }
    if {$next ne ""} {
      dict set on_path $next 1
      lappend stack $next
      continue
    }
    set votes {}
    foreach load $loads {
      if {[dict exists $unit_of $load] && [dict get $unit_of $load] ne ""} {
        dict incr votes [dict get $unit_of $load]
      }
    }
    foreach unit $ports {
      dict incr votes $unit
    }
    set best ""
    set best_count 0
    foreach unit [lsort [dict keys $votes]] {
      if {[dict get $votes $unit] > $best_count} {
        set best $unit
        set best_count [dict get $votes $unit]
      }
    }
    dict set unit_of $inst $best
    dict unset on_path $inst
    set stack [lrange $stack 0 end-1]
  }
  return [dict get $unit_of $start]
}

foreach inst $cells {
  set unit [resolve $inst]
  if {![dict exists $class_of $inst]} {
    dict set class_of $inst [expr {$unit eq "" ? "unassigned" : $unit}]
  }
}

# Area of a box that falls in a band, in um2
proc box_share {x0 y0 x1 y1 low high} {
  return [um2 [expr {wide([overlap $low $high $x0 $x1]) * ($y1 - $y0)}]]
}

proc inst_share {inst low high} {
  set box [$inst getBBox]
  return [box_share [$box xMin] [$box yMin] [$box xMax] [$box yMax] $low $high]
}

# Band areas, usable areas and cells
if {"cells" in $sections} {
  dict for {set_name edges} $band_sets {
    puts "bands: $set_name set, standard cells over the usable area (band less macros with their halos)"
    puts [format "bands:   %-9s %8s %8s %8s %8s %8s %8s %7s %7s %7s" band "width" "area" "macros" "halos" \
      "usable" "cells" "taps" "util" "check"]
    set totals {0 0 0 0 0 0}
    foreach name $band_names low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      set area [box_share [$core xMin] [$core yMin] [$core xMax] [$core yMax] $low $high]
      set macro_area 0.0
      set kept_area 0.0
      foreach macro $macros {
        lassign $macro inst x0 y0 x1 y1
        set macro_area [expr {$macro_area + [inst_share $inst $low $high]}]
        set kept_area [expr {$kept_area + [box_share $x0 $y0 $x1 $y1 $low $high]}]
      }
      set cell_area 0.0
      foreach inst $cells {
        set cell_area [expr {$cell_area + [inst_share $inst $low $high]}]
      }
      set tap_area 0.0
      foreach inst $taps {
        set tap_area [expr {$tap_area + [inst_share $inst $low $high]}]
      }
      set usable [expr {$area - $kept_area}]
      # The floorplan check counts the halos as free and the taps as cells.
      set check [expr {100.0 * ($cell_area + $tap_area) / ($area - $macro_area)}]
      puts [format "bands:   %-9s %8.3f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6.1f%% %6.1f%%" $name [um [expr {$high - $low}]] \
        $area $macro_area [expr {$kept_area - $macro_area}] $usable $cell_area $tap_area \
        [expr {100.0 * $cell_area / $usable}] $check]
      set totals [lmap sum $totals value [list $area $macro_area [expr {$kept_area - $macro_area}] $usable $cell_area $tap_area] {
        expr {$sum + $value}
      }]
    }
    lassign $totals area macro_area halo_area usable cell_area tap_area
    puts [format "bands:   %-9s %8.3f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6.1f%% %6.1f%%" core [um $core_width] \
      $area $macro_area $halo_area $usable $cell_area $tap_area [expr {100.0 * $cell_area / $usable}] \
      [expr {100.0 * ($cell_area + $tap_area) / ($area - $macro_area)}]]
  }
  puts [format "bands: %d standard cells, %d taps; util is cells over usable, check is cells and taps over the band less macros" \
    [llength $cells] [llength $taps]]

  # Cell area by class and band
  # A class is a unit of the design or a kind of cell that the flow added. Unnamed logic is counted
  # in the unit that most of its loads belong to, flow cells in their own class. The branches are
  # given whole, then their parts over all branches.
  proc add_cell {table_name key inst edges} {
    upvar $table_name table
    if {![dict exists $table $key]} {
      dict set table $key [list 0 0.0 0.0 0.0 0.0 0.0]
    }
    set row [dict get $table $key]
    lset row 0 [expr {[lindex $row 0] + 1}]
    set box [$inst getBBox]
    lset row 1 [expr {[lindex $row 1] + [um2 [expr {wide([$box dx]) * [$box dy]}]]}]
    foreach index {2 3 4 5} low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      lset row $index [expr {[lindex $row $index] + [inst_share $inst $low $high]}]
    }
    dict set table $key $row
  }
  dict for {set_name edges} $band_sets {
    set by_class {}
    set by_part {}
    foreach inst $cells {
      set class [dict get $class_of $inst]
      if {[regexp {^(g_branch\[\d+\]) (\w+)$} $class -> branch part]} {
        add_cell by_class $branch $inst $edges
        add_cell by_part "g_branch\[*\] $part" $inst $edges
      } else {
        add_cell by_class $class $inst $edges
      }
    }
    puts "bands: $set_name set, cell area by class (um2)"
    puts [format "bands:   %-30s %6s %8s %8s %8s %8s %8s" class cells area {*}$band_names]
    foreach table [list $by_class $by_part] {
      foreach class [lsort [dict keys $table]] {
        lassign [dict get $table $class] count area west macro datapath output
        puts [format "bands:   %-30s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $class $count $area $west $macro $datapath $output]
      }
    }
  }

  # Units that the flow's cells serve, as their loads give it
  set served {}
  foreach inst $cells {
    set class [dict get $class_of $inst]
    if {$class in {"hold buffers" "repair buffers" "port buffers" "scan enable tree" "clock tree"}} {
      set unit [regsub {^(g_branch\[\d+\]) \w+$} [dict get $unit_of $inst] {\1}]
      set key [list $class [expr {$unit eq "" ? "none" : $unit}]]
      if {![dict exists $served $key]} {
        dict set served $key 0.0
      }
      set box [$inst getBBox]
      dict set served $key [expr {[dict get $served $key] + [um2 [expr {wide([$box dx]) * [$box dy]}]]}]
    }
  }
  foreach class {"hold buffers" "repair buffers" "port buffers" "scan enable tree" "clock tree"} {
    set fields {}
    foreach key [lsort [dict keys $served]] {
      if {[lindex $key 0] eq $class} {
        lappend fields [format "%s %.1f" [lindex $key 1] [dict get $served $key]]
      }
    }
    puts "bands: $class by unit served (um2): [join $fields {, }]"
  }
}

# Routing demand at global route
# Demand is the guides' gcell edges along each layer's direction, each edge counted in the gcell
# at its lower end. The grid's usage counts the tracks that the router blocked or kept in reserve
# as used, so the router's own capacity in a gcell is the grid's capacity less its usage plus the
# demand there.
if {"demand" in $sections} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "bands: no gcell grid in $::env(BANDS_DB), so no global route to measure"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  lappend grid_x [[$block getDieArea] xMax]
  lappend grid_y [[$block getDieArea] yMax]
  set layers {M2 M3 M4 M5 M6 M7}
  set edge_demand {}
  set guide_count 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni $layers} {
        continue
      }
      incr guide_count
      set box [$guide getBox]
      set first_column [lsearch -sorted -integer -bisect $grid_x [$box xMin]]
      set last_column [lsearch -sorted -integer -bisect $grid_x [expr {[$box xMax] - 1}]]
      set first_row [lsearch -sorted -integer -bisect $grid_y [$box yMin]]
      set last_row [lsearch -sorted -integer -bisect $grid_y [expr {[$box yMax] - 1}]]
      if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
        set last_column [expr {$last_column - 1}]
      } else {
        set last_row [expr {$last_row - 1}]
      }
      for {set i $first_column} {$i <= $last_column} {incr i} {
        for {set j $first_row} {$j <= $last_row} {incr j} {
          dict incr edge_demand "$layer $i $j"
        }
      }
    }
  }
  if {$guide_count == 0} {
    error "bands: no guide on M2 to M7 in $::env(BANDS_DB), so no global route to measure"
  }

  # Sums by band and layer, and the gcells that use 90% or more of their own capacity
  set totals {}
  foreach layer $layers {
    set layer_object [$tech findLayer $layer]
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
      set x [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]
      set bands [lmap set_name [dict keys $band_sets] {list $set_name [band_at $set_name $x]}]
      for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set used [expr {[dict exists $edge_demand "$layer $i $j"] ? [dict get $edge_demand "$layer $i $j"] : 0}]
        set free [expr {[$grid getCapacity $layer_object $i $j] - [$grid getUsage $layer_object $i $j] + $used}]
        if {$used > $free} {
          error "bands: demand $used above capacity $free in gcell $i $j on $layer, the grid reads otherwise than assumed"
        }
        set hot [expr {$free > 0 && $used >= 0.9 * $free}]
        foreach band $bands {
          set key [list {*}$band $layer]
          if {![dict exists $totals $key]} {
            dict set totals $key {0 0.0 0 0}
          }
          lassign [dict get $totals $key] sum_used sum_free sum_hot over
          dict set totals $key [list [expr {$sum_used + $used}] [expr {$sum_free + $free}] [expr {$sum_hot + $hot}] \
            [expr {$over + ($used > $free)}]]
        }
      }
    }
  }
  puts "bands: global route of $guide_count guides on M2 to M7, demand against the router's capacity"
  puts "bands:   each band: demand / capacity in gcell edges, share, gcells at 90% or more"
  dict for {set_name edges} $band_sets {
    puts [format "bands: %s set %-26s %-26s %-26s %-26s" $set_name {*}$band_names]
    foreach direction {HORIZONTAL VERTICAL} {
      set direction_totals {}
      foreach layer $layers {
        if {[[$tech findLayer $layer] getDirection] ne $direction} {
          continue
        }
        set fields {}
        foreach index {0 1 2 3} {
          lassign [dict get $totals [list $set_name $index $layer]] used free hot
          lappend fields [format "%6d/%6.0f %5.1f%% %4d" $used $free [expr {100.0 * $used / $free}] $hot]
          dict set direction_totals $index [lmap sum [expr {[dict exists $direction_totals $index] ? \
            [dict get $direction_totals $index] : {0 0.0}}] value [list $used $free] {expr {$sum + $value}}]
        }
        puts [format "bands:   %-5s %s" "$layer [string index $direction 0]" [join $fields "  "]]
      }
      set fields {}
      foreach index {0 1 2 3} {
        lassign [dict get $direction_totals $index] used free
        lappend fields [format "%6d/%6.0f %5.1f%%     " $used $free [expr {100.0 * $used / $free}]]
      }
      puts [format "bands:   %-5s %s" [expr {$direction eq "HORIZONTAL" ? "H all" : "V all"}] [join $fields "  "]]
    }
  }
}

# Routed wire by band and layer
# Each wire segment counts where it lies. A horizontal segment is cut at the band edges, and a
# vertical one goes to the band of its x, so every net's length is split between the bands.
if {"wires" in $sections} {
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set length {}
  set net_total 0
  set wired 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wired
    incr net_total [$wire getLength]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set x0 [$shape xMin]
      set x1 [$shape xMax]
      set dx [expr {$x1 - $x0}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      # a segment's rectangle runs half its width past each end
      if {$dx >= $dy} {
        set half [expr {$dy / 2}]
        dict for {set_name edges} $band_sets {
          foreach index {0 1 2 3} low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
            set piece [overlap $low $high [expr {$x0 + $half}] [expr {$x1 - $half}]]
            if {$piece > 0} {
              dict incr length [list $set_name $index $layer] $piece
            }
          }
        }
      } else {
        set piece [expr {$dy - $dx}]
        dict for {set_name edges} $band_sets {
          dict incr length [list $set_name [band_at $set_name [expr {($x0 + $x1) / 2}]] $layer] $piece
        }
      }
    }
  }
  if {$wired == 0} {
    error "bands: no routed signal wire in $::env(BANDS_DB)"
  }
  puts [format "bands: routed wire of %d nets, %.0f um by the database's own net lengths" $wired [um $net_total]]
  set layers {M1 M2 M3 M4 M5 M6 M7}
  dict for {set_name edges} $band_sets {
    puts "bands: $set_name set, routed wire (um), and per um2 of band"
    puts [format "bands:   %-6s %9s %9s %9s %9s" layer {*}$band_names]
    set sums {0 0 0 0}
    foreach layer $layers {
      set fields {}
      foreach index {0 1 2 3} {
        set key [list $set_name $index $layer]
        set value [expr {[dict exists $length $key] ? [dict get $length $key] : 0}]
        lappend fields [um $value]
        lset sums $index [expr {[lindex $sums $index] + $value}]
      }
      puts [format "bands:   %-6s %9.0f %9.0f %9.0f %9.0f" $layer {*}$fields]
    }
    puts [format "bands:   %-6s %9.0f %9.0f %9.0f %9.0f" total {*}[lmap value $sums {um $value}]]
    set areas [lmap low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      box_share [$core xMin] [$core yMin] [$core xMax] [$core yMax] $low $high
    }]
    puts [format "bands:   %-6s %9.1f %9.1f %9.1f %9.1f" "um/um2" {*}[lmap value $sums area $areas {expr {[um $value] / $area}}]]
  }
}

# Spare groups, hold buffers and table clock gates
if {"places" in $sections} {
  set groups {}
  set holds {}
  foreach inst $cells {
    set name [$inst getName]
    if {[regexp {^spare_(g\d+)_} $name -> group]} {
      dict lappend groups $group $inst
    } elseif {[regexp {^hold\d+$} $name]} {
      lappend holds $inst
    }
  }
  dict for {set_name edges} $band_sets {
    set group_count {0 0 0 0}
    dict for {group members} $groups {
      set xs [lmap inst $members {lindex [centre $inst] 0}]
      set index [band_at $set_name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
      lset group_count $index [expr {[lindex $group_count $index] + 1}]
    }
    set hold_count {0 0 0 0}
    set hold_area {0 0 0 0}
    foreach inst $holds {
      set index [band_at $set_name [lindex [centre $inst] 0]]
      lset hold_count $index [expr {[lindex $hold_count $index] + 1}]
      set box [$inst getBBox]
      lset hold_area $index [expr {[lindex $hold_area $index] + [um2 [expr {wide([$box dx]) * [$box dy]}]]}]
    }
    puts "bands: $set_name set, spare groups [join [lmap name $band_names count $group_count {list $name $count}] {, }]\
      ([dict size $groups] groups)"
    puts "bands: $set_name set, hold buffers [join [lmap name $band_names count $hold_count area $hold_area \
      {format {%s %d (%.1f um2)} $name $count $area}] {, }] ([llength $holds] cells)"
  }

  # Each table clock gate against the clock pin of the macro that it drives
  set gates 0
  set gate_bands {}
  foreach inst $cells {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {g_branch\[(\d+)\]\.g_lane\[(\d+)\]\.u_table\.u_(read|write)_gate} $name -> branch lane kind]} {
      continue
    }
    # The tree builder may have put buffers between a gate and its macro pin.
    set pin ""
    set buffers {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {$pin eq "" && [llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$load getMaster] isBlock]} {
            set pin $iterm
          } elseif {[string match BUF* [[$load getMaster] getName]]} {
            lappend buffers [$load getName]
            lappend next [[$load findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
    if {$pin eq ""} {
      error "bands: $name drives no macro clock pin"
    }

    # Distance from the gate's output pin
    set output_box [[$inst findITerm GCLK] getBBox]
    set gate_x [expr {([$output_box xMin] + [$output_box xMax]) / 2}]
    set gate_y [expr {([$output_box yMin] + [$output_box yMax]) / 2}]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set dx [um [expr {$gate_x - $pin_x}]]
    set dy [um [expr {$gate_y - $pin_y}]]

    # The clock pin's driver, the buffer that the clock tree hook gave the read gate
    set clock_pin [$inst findITerm CLK]
    set clock_box [$clock_pin getBBox]
    set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
    set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
    set driver_text ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        lassign [centre $driver] driver_x driver_y
        set driver_text [format ", clock from %s at (%.2f %.2f), %.1f um along x and y" [$driver getName] \
          [um $driver_x] [um $driver_y] [um [expr {abs($driver_x - $clock_x) + abs($driver_y - $clock_y)}]]]
      }
    }
    set wire_text ""
    if {![llength $buffers] && [[$pin getNet] getWire] ne "NULL"} {
      set wire_text [format ", routed %.2f um to the pin" [um [[[$pin getNet] getWire] getLength]]]
    }
    puts [format "bands: %s gate, branch %d lane %d, output pin at (%.2f %.2f) um, %s band %s, %s pin (%.2f %.2f),\
      dx %.2f dy %.2f, %.2f um straight, %.2f um along x and y%s" $kind $branch $lane [um $gate_x] [um $gate_y] \
      [lindex $band_names [band_at floorplan $gate_x]] [lindex $band_names [band_at halo $gate_x]] \
      [[$pin getMTerm] getName] [um $pin_x] [um $pin_y] $dx $dy [expr {hypot($dx, $dy)}] \
      [expr {abs($dx) + abs($dy)}] $wire_text$driver_text][expr {[llength $buffers] ? ", through [join $buffers { }]" : ""}]
    incr gates
  }
  puts "bands: $gates table clock gates; band given as floorplan set, then halo set"
}

# Trap loop: every cell both behind a trap-state register and ahead of one
if {"loop" in $sections} {
  set loop_registers [lmap cell [all_registers -cells] {
    expr {[string match *u_trap_state* [get_full_name $cell]] ? $cell : [continue]}
  }]
  if {![llength $loop_registers]} {
    error "bands: no u_trap_state register"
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
      lappend loop_cells [$block findInst [get_full_name $cell]]
    }
  }
  if {![llength $loop_cells]} {
    error "bands: no cell lies between the u_trap_state registers"
  }
  set xs {}
  set ys {}
  set area 0.0
  set registers 0
  foreach inst $loop_cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    set area [expr {$area + [um2 [expr {wide([$box dx]) * [$box dy]}]]}]
    if {[[$inst getMaster] isSequential]} {
      incr registers
    }
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  puts [format "bands: trap loop of %d cells (%d registers), %.1f um2, in (%.2f %.2f) (%.2f %.2f) um,\
    %.2f x %.2f um" [llength $loop_cells] $registers $area [um $x0] [um $y0] [um $x1] [um $y1] \
    [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
  dict for {set_name edges} $band_sets {
    set counts {0 0 0 0}
    foreach inst $loop_cells {
      set index [band_at $set_name [lindex [centre $inst] 0]]
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    puts "bands: $set_name set, trap loop cells [join [lmap name $band_names count $counts {list $name $count}] {, }]"
  }
  set classes {}
  foreach inst $loop_cells {
    dict incr classes [dict get $class_of $inst]
  }
  puts "bands: trap loop cells by class: [join [lmap {class count} $classes {list $class $count}] {, }]"
}
