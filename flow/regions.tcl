# Placement regions by unit, around the placed macros
#
# Only the magnitudes and indices need to be near the tables. The sample history and the sample
# select go east of the macro band beside the multipliers, so that the band is crossed by the input
# pair and the interpolated gains rather than by the whole history. The placer keeps every other
# cell out of a region, so the regions guide global placement only and are removed after it
# (regions_release.tcl), before the repairs and the clock tree add cells of no region.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# Macro band edges
set band_left [$core xMax]
set band_right [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set band_left [expr {min($band_left, [$box xMin] - $halo)}]
    set band_right [expr {max($band_right, [$box xMax] + $halo)}]
  }
}
if {$band_left >= $band_right} {
  error "Regions: no macro placed"
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set history_right [expr {$band_right + round($::env(DPD_HISTORY_WIDTH) * $dbu)}]

# A strip along the west edge stays free for the port buffers
set west [expr {[$core xMin] + round($::env(DPD_EDGE_STRIP) * $dbu)}]

# Region boxes in database units, and their registers by name
set regions [dict create \
  front   [list $west [$core yMin] $band_left [$core yMax]] \
  history [list $band_right [$core yMin] $history_right [$core yMax]]]
set members [dict create \
  front   {u_apb_regs.* u_config_sync.* u_prst_sync.* u_rst_dpd_sync.* u_datapath.sample_e0*
           u_datapath.g_magnitude*.u_magnitude.* u_datapath.u_index_history.* u_datapath.u_trap_state.*} \
  history {u_datapath.u_sample_history.*}]

# Registers and macros
set region_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  dict for {region patterns} $members {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set region_of $inst $region
        break
      }
    }
    if {[dict exists $region_of $inst]} {
      break
    }
  }
}

# Combinational cells whose every load lies in one region join it
proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
  }
  return $drivers
}

proc load_region {inst} {
  upvar region_of region_of
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} {
        continue
      }
      set load [$other getInst]
      if {![dict exists $region_of $load]} {
        return ""
      }
      set region [dict get $region_of $load]
      if {$found eq ""} {
        set found $region
      } elseif {$found ne $region} {
        return ""
      }
    }
  }
  return $found
}

set queue {}
dict for {inst region} $region_of {
  lappend queue {*}[input_drivers $inst]
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    if {[dict exists $region_of $inst]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    set region [load_region $inst]
    if {$region ne ""} {
      dict set region_of $inst $region
      lappend next {*}[input_drivers $inst]
    }
  }
  set queue $next
}

# Regions and their groups
set groups {}
dict for {name box} $regions {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  dict set groups $name [odb::dbGroup_create $region $name]
}
set counts {}
dict for {inst region} $region_of {
  [dict get $groups $region] addInst $inst
  dict incr counts $region
}
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  if {![dict exists $counts $name]} {
    error "Regions: no cell matches region $name"
  }
  puts [format "Regions: %-8s (%.2f %.2f) to (%.2f %.2f) um, %d cells" $name \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [dict get $counts $name]]
}
