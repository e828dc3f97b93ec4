# Placement figures: utilization by band, cell counts, slack by pipeline stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
set report_file [open $::env(REPORTS_DIR)/3_place_summary.txt w]

proc tell {line} {
  upvar report_file report_file
  puts $line
  puts $report_file $line
}

proc area_of {box} {
  upvar dbu dbu
  return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

# Cell classes
set classes {tap 0 macro 0 flop 0 buffer 0 logic 0}
set areas {tap 0.0 macro 0.0 flop 0.0 buffer 0.0 logic 0.0}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match TAPCELL* $name]} {
    set class tap
  } elseif {[string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]} {
    set class flop
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set class buffer
  } else {
    set class logic
  }
  dict incr classes $class
  dict set areas $class [expr {[dict get $areas $class] + [area_of [$inst getBBox]]}]
  if {$class ne "macro"} {
    lappend cells $inst
  }
}

# Synthesized count, from the netlist that the flow read
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set synthesized 0
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\w+_ASAP7_75t_\w+|fakeregfile_\w+)\s} $line]} {
    incr synthesized
  }
}
close $netlist

set placed [expr {[llength [$block getInsts]] - [dict get $classes tap]}]
tell "Cells after placement: $placed without taps, $synthesized in the synthesized netlist ([format %+.1f%% [expr {100.0 * ($placed - $synthesized) / $synthesized}]])"
foreach class {flop buffer logic macro tap} {
  tell [format "  %-7s %6d cells %9.1f um2" $class [dict get $classes $class] [dict get $areas $class]]
}

# Utilization of the core and of each band
set core_area [area_of $core]
set used 0.0
dict for {class area} $areas {
  set used [expr {$used + $area}]
}
tell [format "Utilization: %.1f%% of %.1f um2 (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}] $core_area]

proc band_utilization {low high} {
  upvar block block core core core_left core_left core_width core_width dbu dbu cells cells
  set left [expr {$core_left + $low * $core_width}]
  set right [expr {$core_left + $high * $core_width}]
  set area [expr {double($right - $left) * [$core dy] / ($dbu * $dbu)}]
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set overlap [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
    if {$overlap <= 0} {
      continue
    }
    set share [expr {double($overlap) * [$box dy] / ($dbu * $dbu)}]
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + $share}]
    } else {
      set cell_area [expr {$cell_area + $share}]
    }
  }
  return [list $area $macro_area $cell_area]
}

tell "Bands from the west edge: cells over the area left free by the macros"
foreach {low high} {0.00 0.15  0.15 0.40  0.32 0.95  0.95 1.00} {
  lassign [band_utilization $low $high] area macro_area cell_area
  tell [format "  %3.0f-%3.0f%%  %5.1f%%  (cells %7.1f um2, free %7.1f um2, macros %6.1f um2)" \
    [expr {100 * $low}] [expr {100 * $high}] [expr {100.0 * $cell_area / ($area - $macro_area)}] \
    $cell_area [expr {$area - $macro_area}] $macro_area]
}

# Registers by unit, where combinational cells carry no names
# x is a percentage of the core width from the west edge, y the share in the north half.
set unit_places {}
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set unit [regsub -all {\[\d+\]} [regsub {\.[^.]*$} $name {}] {[*]}]
  if {![regexp {^u_datapath\.g_(branch|output)} $unit]} {
    set unit [lindex [split $unit .] 0][expr {[string match u_datapath* $unit] ? ".[lindex [split $unit .] 1]" : ""}]
  }
  set lane [expr {[regexp {g_lane\[(\d)\]|g_output\[(\d)\]} $name -> first second] ? "$first$second" : "-"}]
  set box [$inst getBBox]
  dict lappend unit_places [list $unit $lane] [list \
    [expr {100.0 * (([$box xMin] + [$box xMax]) / 2 - $core_left) / $core_width}] \
    [expr {([$box yMin] + [$box yMax]) / 2 > ([$core yMin] + [$core yMax]) / 2}]]
}
tell "Registers by unit and lane: count, x at 10, 50 and 90% of them, share in the north half"
foreach key [lsort [dict keys $unit_places]] {
  set places [dict get $unit_places $key]
  set xs [lsort -real [lmap place $places {lindex $place 0}]]
  set count [llength $xs]
  set north 0
  foreach place $places {
    incr north [lindex $place 1]
  }
  tell [format "  %-62s lane %s %5d  %5.1f %5.1f %5.1f%%  north %3.0f%%" [lindex $key 0] [lindex $key 1] $count \
    [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {$count / 2}]] [lindex $xs [expr {9 * $count / 10}]] \
    [expr {100.0 * $north / $count}]]
}

# Setup slack at the slow corner
tell [format "Setup at slow: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Worst path of each pair of register groups, named by the register without
# its bits and generate indices, so that stages read as in the RTL.
proc register_group {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port [regsub {\[\d+\]$} $name {}]"
  }
  set name [regsub {/[^/]+$} $name {}]
  set name [regsub -all {\\} $name {}]
  set name [regsub {\$.*$} $name {}]
  set name [regsub -all {\[\d+\]} $name {[*]}]
  return [regsub {\[\*\]$} $name {}]
}

set groups {}
set slack_limit 50
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $slack_limit]
foreach path $paths {
  set slack [get_property $path slack]
  set key [list [register_group [get_property $path startpoint]] [register_group [get_property $path endpoint]]]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 1 $path]
  } else {
    lassign [dict get $groups $key] worst count first
    dict set groups $key [list [expr {min($worst, $slack)}] [expr {$count + 1}] $first]
  }
}
tell "Endpoints under $slack_limit ps of setup slack, by launch and capture register: [llength $paths]"
set ordered [lsort -real -index 1 [lmap {key value} $groups {list $key [lindex $value 0] [lindex $value 1]}]]
foreach entry $ordered {
  lassign $entry key slack count
  tell [format "  %8.1f ps %5d ends  %s -> %s" $slack $count [lindex $key 0] [lindex $key 1]]
}
close $report_file

# Full paths of the ten worst groups
set path_file $::env(REPORTS_DIR)/3_place_paths.txt
set first 1
foreach entry [lrange $ordered 0 9] {
  set path [lindex [dict get $groups [lindex $entry 0]] 2]
  if {$first} {
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 \
      -from [get_property $path startpoint] -to [get_property $path endpoint] > $path_file
    set first 0
  } else {
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 \
      -from [get_property $path startpoint] -to [get_property $path endpoint] >> $path_file
  }
}
puts "Paths: $path_file"
