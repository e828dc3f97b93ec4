# Horizontal routing demand through the macro columns, from the global route guides
#
# Each column is cut at the middle of its macro. On M2 and M4 the free part of the column (the
# height that the macro and its halo leave) is counted, on M6 the whole core height. Demand is the
# number of guides on that layer that cross the cut, tracks are what the layer offers there.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set layers {M2 M4 M6}

# Columns and the free part of each
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set cut [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] - [$core yMin] > [$core yMax] - [$box yMax]} {
    set free [list [$core yMin] [expr {[$box yMin] - $halo}]]
  } else {
    set free [list [expr {[$box yMax] + $halo}] [$core yMax]]
  }
  lappend columns [list $cut $free [$inst getName]]
}
set columns [lsort -integer -index 0 $columns]

# Guides that cross each cut, by layer
set guide_file [open $::env(RESULTS_DIR)/route.guide]
set demand {}
while {[gets $guide_file line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 layer
  if {[lsearch -exact $layers $layer] < 0} {
    continue
  }
  set y [expr {($y0 + $y1) / 2}]
  set index 0
  foreach column $columns {
    lassign $column cut free
    if {$x0 < $cut && $x1 > $cut} {
      if {$layer eq "M6" || ($y >= [lindex $free 0] && $y <= [lindex $free 1])} {
        dict incr demand [list $index $layer]
      }
    }
    incr index
  }
}
close $guide_file
if {[dict size $demand] == 0} {
  error "Columns: no guide crosses a macro column in $::env(RESULTS_DIR)/route.guide"
}

set report_file [open $::env(COLUMNS_REPORT) w]
proc tell {line} {
  upvar report_file report_file
  puts $line
  puts $report_file $line
}
tell "Horizontal guides across each macro column at global route, against the layer's tracks there"
tell [format "  %-6s %-9s %-14s %-14s %-14s" column "free (um)" M2 M4 M6]
set index 0
set totals {}
foreach column $columns {
  lassign $column cut free name
  set free_height [expr {double([lindex $free 1] - [lindex $free 0]) / $dbu}]
  set fields {}
  foreach layer $layers {
    set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]
    set height [expr {$layer eq "M6" ? double([$core dy]) / $dbu : $free_height}]
    set tracks [expr {int($height / $pitch)}]
    set used [expr {[dict exists $demand [list $index $layer]] ? [dict get $demand [list $index $layer]] : 0}]
    lappend fields [format "%4d of %4d" $used $tracks]
    dict lappend totals $layer [expr {double($used) / $tracks}]
  }
  tell [format "  %-6.1f %-9.2f %-14s %-14s %-14s" [expr {double($cut) / $dbu}] $free_height {*}$fields]
  incr index
}
foreach layer $layers {
  set shares [dict get $totals $layer]
  tell [format "  %s: %.1f%% of the tracks used on average, %.1f%% at most" $layer \
    [expr {100.0 * [tcl::mathop::+ {*}$shares] / [llength $shares]}] [expr {100.0 * [tcl::mathfunc::max {*}$shares]}]]
}
close $report_file
