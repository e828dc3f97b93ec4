# SLVT by pipeline stage
# Each pattern in DPD_SLVT_STAGES names the capture registers of one stage. Every combinational
# cell between their D pins and the registers, macros and ports that launch into them takes the SLVT
# flavour of its cell, which has the same footprint and pins, so placement is unchanged.

set block [ord::get_db_block]
set db [ord::get_db]

proc stage_cone {block registers} {
  set cone [dict create]
  set queue {}
  foreach inst $registers {
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      lappend queue [$data getNet]
    }
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
        continue
      }
      if {[dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [dict values $cone]
}

set swapped_total 0
foreach pattern $::env(DPD_SLVT_STAGES) {
  set registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "SLVT stages: no register matches $pattern"
  }
  set cone [stage_cone $block $registers]
  set swapped 0
  foreach inst $cone {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
      continue
    }
    set fast [$db findMaster "${stem}SL"]
    if {$fast eq "NULL"} {
      error "SLVT stages: no SLVT cell for $name"
    }
    $inst swapMaster $fast
    incr swapped
  }
  incr swapped_total $swapped
  puts [format "SLVT stages: %-60s %5d registers, %6d cone cells, %6d swapped" $pattern [llength $registers] [llength $cone] $swapped]
}

set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
}
puts [format "SLVT stages: %d cells swapped, SLVT now %d of %d cells (%.1f%%)" $swapped_total $slvt $cells [expr {100.0 * $slvt / $cells}]]
