# Gain table macros in two offset rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Tables by branch and lane
set tables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {(?:g_branch\[|table_b)(\d+)} $name -> branch] || ![regexp {(?:g_lane\[|_l)(\d+)} $name -> lane]} {
    error "Macros: cannot tell branch and lane of $name"
  }
  dict set tables $branch $lane $inst
}
set branches [lsort -integer [dict keys $tables]]
set branch_count [llength $branches]
puts "Macros: [expr {2 * $branch_count}] gain tables in $branch_count branches"

# Columns in the band from DPD_MACRO_BAND_WEST to 40% of the core width
# Lane 1 sits half a pitch east of lane 0, so that no column holds two macros.
set first_master [[dict get $tables [lindex $branches 0] 0] getMaster]
set macro_width [expr {double([$first_master getWidth]) / $dbu}]
set macro_height [expr {double([$first_master getHeight]) / $dbu}]
set column_gap 1.0
set band_left [expr {$core_left + $::env(DPD_MACRO_BAND_WEST) * $core_width}]
set band_right [expr {$core_left + 0.40 * $core_width}]
set pitch [expr {($band_right - $band_left - $macro_width) / ($branch_count - 0.5)}]
if {$pitch / 2.0 < $macro_width + $column_gap} {
  set pitch [expr {2.0 * ($macro_width + $column_gap)}]
  set band_right [expr {$band_left + ($branch_count - 0.5) * $pitch + $macro_width}]
  puts [format "Macros: band widened to %.1f%% of the core width to keep one macro per column" \
    [expr {100.0 * ($band_right - $core_left) / $core_width}]]
}
puts [format "Macros: %.2f x %.2f um each, pitch %.2f um from x = %.2f" $macro_width $macro_height $pitch $band_left]

# Lane 0 north in R0, lane 1 south in MX, both with pins west
set track_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
foreach branch $branches {
  foreach lane {0 1} {
    set inst [dict get $tables $branch $lane]
    set x [expr {$band_left + $branch * $pitch + $lane * $pitch / 2.0}]
    if {$lane == 0} {
      set y [expr {$core_top - $macro_height}]
      set orientation R0
    } else {
      set y $core_bottom
      set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

    # place_macro puts the pins on the M4 tracks and may round a north macro
    # past the core edge, so it steps down by whole tracks.
    while {[[$inst getBBox] yMax] > [$core yMax]} {
      set y [expr {$y - $track_pitch}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }
  }
}

# Keep-out halos, written with the macros
foreach branch $branches {
  foreach lane {0 1} {
    set inst [dict get $tables $branch $lane]
    set halo [expr {round($halo_x * $dbu)}]
    odb::dbBox_create $inst $halo [expr {round($halo_y * $dbu)}] $halo [expr {round($halo_y * $dbu)}]
    set box [$inst getBBox]
    puts [format "Macros: %-48s %s at (%.3f %.3f) to (%.3f %.3f), %.3f um from its core edge" \
      [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
      [expr {$lane == 0 ? $core_top - double([$box yMax]) / $dbu : double([$box yMin]) / $dbu - $core_bottom}]]
  }
}

# Placement regions around the macros
source $::env(DPD_REGIONS_TCL)
