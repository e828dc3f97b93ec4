# Table clock gates and spare groups, fixed before placement
#
# The compact outline leaves little room in its bands, so the sixteen table clock gates take their
# sites beside their macros' clock pins, and the spare groups theirs on a grid, before any cell is
# placed. Both are FIRM, so placement and legalization go around them.

set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set core [$block getCoreArea]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Free stretches of every row
# Taps and end caps are placed by now; the rows are already cut at the macro halos.
set ::rows {}
# Rows cut at a macro share their y, and their sites keep one grid.
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {[dict exists $::rows $y]} {
    set entry [dict get $::rows $y]
    lset entry 5 [lsort -integer -index 0 [concat [lindex $entry 5] [list [list [$box xMin] [$box xMax]]]]]
    dict set ::rows $y $entry
  } else {
    dict set ::rows $y [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] \
      [[$row getSite] getHeight] [list [list [$box xMin] [$box xMax]]] [lindex [$row getOrigin] 0]]
  }
}
set ::row_keys [lsort -integer [dict keys $::rows]]

proc cut_out {row_y x0 x1} {
  set row [dict get $::rows $row_y]
  set pieces {}
  foreach segment [lindex $row 5] {
    lassign $segment sx0 sx1
    if {$x1 <= $sx0 || $x0 >= $sx1} {
      lappend pieces $segment
      continue
    }
    if {$x0 > $sx0} {
      lappend pieces [list $sx0 $x0]
    }
    if {$x1 < $sx1} {
      lappend pieces [list $x1 $sx1]
    }
  }
  lset row 5 $pieces
  dict set ::rows $row_y $row
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row_y $::row_keys {
    if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
      cut_out $row_y [$box xMin] [$box xMax]
    }
  }
}

# Site nearest a point in the rows within reach of it, on the row's site grid
proc take_site {x y width reach} {
  set best {}
  foreach row_y $::row_keys {
    lassign [dict get $::rows $row_y] rx0 rx1 orient site height segments origin
    set row_middle [expr {$row_y + $height / 2}]
    if {abs($row_middle - $y) > $reach} {
      continue
    }
    foreach segment $segments {
      lassign $segment sx0 sx1
      set first [expr {$origin + int(ceil(double($sx0 - $origin) / $site)) * $site}]
      set last [expr {$origin + int(floor(double($sx1 - $width - $origin) / $site)) * $site}]
      if {$last < $first} {
        continue
      }
      set want [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
      set left [expr {min(max($want, $first), $last)}]
      set distance [expr {abs($left + $width / 2 - $x) + abs($row_middle - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $row_y $left $orient]
      }
    }
  }
  if {![llength $best]} {
    error "Reserve: no free site of width [microns $width] um within [microns $reach] um of\
      ([microns $x] [microns $y]) um"
  }
  lassign $best distance row_y left orient
  cut_out $row_y $left [expr {$left + $width}]
  return [list $left $row_y $orient]
}

proc fix_at {inst site} {
  lassign $site left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
}

# Table clock gates
# Each gate sits just outside its macro's halo, level with the clock pin that it drives, the read
# gate first since its output carries the table's read clock every cycle.
set gate_reach [um 1.5]
set gates 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach {pin_name gate_kind} {rclk u_read_gate wclk u_write_gate} {
    set pin [$macro findITerm $pin_name]
    set gate {}
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq {} || ![string match *${gate_kind}* [$gate getName]]} {
      error "Reserve: no $gate_kind clock gate drives [$macro getName]/$pin_name"
    }
    if {$pin_name eq "rclk"} {
      $gate swapMaster [$db findMaster $::env(DPD_READ_GATE_MASTER)]
    }
    set pin_box [$pin getBBox]
    set macro_box [$macro getBBox]
    set width [[$gate getMaster] getWidth]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set x [expr {[$macro_box xMin] - $halo_x - $width / 2}]
    } else {
      set x [expr {[$macro_box xMax] + $halo_x + $width / 2}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set site [take_site $x $y $width $gate_reach]
    fix_at $gate $site
    set box [$gate getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2) \
      + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    puts [format "Reserve: %s %s at (%.3f %.3f), %.2f um from %s/%s" [$gate getName] [[$gate getMaster] getName] \
      [microns [$box xMin]] [microns [$box yMin]] [microns $distance] [$macro getName] $pin_name]
    incr gates
  }
}
if {$gates != 16} {
  error "Reserve: $gates table clock gates placed, 16 wanted"
}

# Spare groups
# The same seventeen cells as release 1.2's groups, each group with its own tie cells. Inputs that
# a fix most often needs as AND or OR terms are tied low, the rest high.
set group_cells {
  sdfh  SDFHx1_ASAP7_75t_R  1 low
  xor2  XOR2x2_ASAP7_75t_R  1 high
  aoi22 AOI22x1_ASAP7_75t_R 1 low
  oai22 OAI22x1_ASAP7_75t_R 1 high
  buf   BUFx4_ASAP7_75t_R   1 low
  nand2 NAND2x1_ASAP7_75t_R 4 low
  nor2  NOR2x1_ASAP7_75t_R  4 high
  inv   INVx1_ASAP7_75t_R   2 low
}

# Grid points
# Four lines along the strip. The west band takes a group on its outer lines only, clear of the
# trap loop in its middle. Each macro column takes one in the half that its macro leaves free,
# and the bands east of the macros a column about every DPD_SPARE_PITCH um.
set core_height [expr {[$core yMax] - [$core yMin]}]
set lines {}
for {set i 0} {$i < 4} {incr i} {
  lappend lines [expr {[$core yMin] + $core_height * (2 * $i + 1) / 8}]
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
  }
}
set band_west [$core xMax]
set band_east [$core xMin]
set points {}
foreach {x0 y0 x1 y1} $macro_boxes {
  set band_west [expr {min($band_west, $x0 - $halo_x)}]
  set band_east [expr {max($band_east, $x1 + $halo_x)}]
  set middle [expr {($x0 + $x1) / 2}]
  if {$y0 - [$core yMin] > [$core yMax] - $y1} {
    lappend points [list $middle [lindex $lines 1]]
  } else {
    lappend points [list $middle [lindex $lines 2]]
  }
}
set west_middle [expr {([$core xMin] + $band_west) / 2}]
lappend points [list $west_middle [lindex $lines 0]] [list $west_middle [lindex $lines 3]]
set east_width [expr {[$core xMax] - $band_east}]
set columns [expr {max(1, round(double($east_width) / [um $::env(DPD_SPARE_PITCH)]))}]
for {set i 0} {$i < $columns} {incr i} {
  set x [expr {$band_east + $east_width * (2 * $i + 1) / (2 * $columns)}]
  foreach y $lines {
    lappend points [list $x $y]
  }
}
set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]

set group_reach [um 1.0]
set spares 0
set spread_worst 0
set index 0
foreach point $points {
  lassign $point x y
  set group [format "g%02d" $index]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  set high [odb::dbNet_create $block "spare_${group}_high"]

  set members {}
  foreach {kind master_name count level} $group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "Reserve: no master $master_name"
    }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$i"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect [expr {$level eq "low" ? $low : $high}]
        }
      }
      lappend members $inst
    }
  }
  set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_${group}_tielo_0"]
  [$tie_low findITerm L] connect $low
  set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] "spare_${group}_tiehi_0"]
  [$tie_high findITerm H] connect $high
  lappend members $tie_low $tie_high

  # The repairs give a tie cell with many pins tie cells of its own. A group keeps its two, so
  # its tie nets are dont-touch, and a fix that uses a spare clears that first.
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  foreach inst $members {
    fix_at $inst [take_site $x $y [[$inst getMaster] getWidth] $group_reach]
    set box [$inst getBBox]
    set spread [expr {max(abs(([$box xMin] + [$box xMax]) / 2 - $x), abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
    set spread_worst [expr {max($spread_worst, $spread)}]
    incr spares
  }
  incr index
}
puts [format "Reserve: %d spare groups of %d cells, %d in the macro band, every cell within %.2f um of its\
  group's centre" $index [llength $members] [expr {[llength $macro_boxes] / 4}] [microns $spread_worst]]
if {$index < $::env(DPD_SPARE_GROUPS_MIN)} {
  error "Reserve: $index spare groups, at least $::env(DPD_SPARE_GROUPS_MIN) wanted"
}
global_connect
