# Abstract of the final layout for the integrating level
#
# We write the abstract from the database ourselves. write_abstract_lef with
# -bloat_occupied_layers also blocks M9 over the whole outline, where the
# supply straps are the pins that the north and south neighbours share, and it
# gives the ends of the M8 straps as supply pins as well.

read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  set text [format "%.4f" [expr {double($value) / $::units}]]
  return [string trimright [string trimright $text 0] .]
}

proc rect {box} {
  return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

# Supply pins
# Each strap's bpin also holds two slivers at the die edges, which lie inside
# the strap and are left out.
set supplies {}
set supply_level 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $supply_level} {
        set supply_level $level
      }
    }
  }
}
if {!$supply_level} {
  error "abstract: the block has no supply pins"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] == $supply_level} {
        lappend boxes $box
      }
    }
  }
  set straps {}
  foreach box $boxes {
    set inside 0
    foreach other $boxes {
      if {$other ne $box && [$other xMin] <= [$box xMin] && [$other xMax] >= [$box xMax]
          && [$other yMin] <= [$box yMin] && [$other yMax] >= [$box yMax]
          && ([$other getDX] > [$box getDX] || [$other getDY] > [$box getDY])} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }

    # the neighbours share a strap only if it crosses the strip
    if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} {
      error "abstract: [$bterm getName] strap [rect $box] does not run from the south edge to the north edge"
    }
    lappend straps $box
  }
  if {![llength $straps]} {
    error "abstract: [$bterm getName] has no strap"
  }
  lappend supplies $bterm $straps
}
set supply_layer [[[ord::get_db_tech] findRoutingLayer $supply_level] getName]

# Signal pins, on the west and east edges only
set signals {}
foreach pin_name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $pin_name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
        error "abstract: [$bterm getName] has a shape off the west and east edges, [rect $box]"
      }
      if {[[$box getTechLayer] getRoutingLevel] >= $supply_level} {
        error "abstract: [$bterm getName] is on [[$box getTechLayer] getName], among the supplies"
      }
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    error "abstract: [$bterm getName] has no shape"
  }
  lappend signals $bterm $boxes
}

# The abstract
set handle [open $::env(ABSTRACT_LEF) w]
puts $handle "VERSION 5.8 ;"
puts $handle "BUSBITCHARS \"\[\]\" ;"
puts $handle "DIVIDERCHAR \"/\" ;"
puts $handle "UNITS"
puts $handle "  DATABASE MICRONS $units ;"
puts $handle "END UNITS"
puts $handle ""
set name [$block getName]
puts $handle "MACRO $name"
puts $handle "  CLASS BLOCK ;"
puts $handle "  ORIGIN 0 0 ;"
puts $handle "  FOREIGN $name 0 0 ;"
puts $handle "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

foreach {bterm boxes} [concat $signals $supplies] {
  puts $handle "  PIN [$bterm getName]"
  puts $handle "    DIRECTION [$bterm getIoType] ;"
  puts $handle "    USE [$bterm getSigType] ;"
  puts $handle "    PORT"
  set layer ""
  foreach box [lsort -command {apply {{a b} {
      expr {[[$a getTechLayer] getRoutingLevel] - [[$b getTechLayer] getRoutingLevel]}}}} $boxes] {
    if {[[$box getTechLayer] getName] ne $layer} {
      set layer [[$box getTechLayer] getName]
      puts $handle "      LAYER $layer ;"
    }
    puts $handle "        [rect $box]"
  }
  puts $handle "    END"
  puts $handle "  END [$bterm getName]"
}

# Obstructions
# Every routing layer under the supply straps is blocked over the outline, so
# the integrating level meets the block only at its pins.
puts $handle "  OBS"
for {set level 1} {$level < $supply_level} {incr level} {
  puts $handle "    LAYER [[[ord::get_db_tech] findRoutingLayer $level] getName] ;"
  puts $handle "      [rect $die]"
}
puts $handle "  END"
puts $handle "END $name"
puts $handle ""
puts $handle "END LIBRARY"
close $handle

puts [format "abstract: %d signal pins, %d supply straps on %s, obstructions on %s to %s" \
        [expr {[llength $signals] / 2}] \
        [tcl::mathop::+ {*}[lmap {bterm boxes} $supplies {llength $boxes}]] $supply_layer \
        [[[ord::get_db_tech] findRoutingLayer 1] getName] \
        [[[ord::get_db_tech] findRoutingLayer [expr {$supply_level - 1}]] getName]]
