# Figures of a saved stage: slack at both corners, the clock tree, hold buffers and Vt

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set report_file [open $::env(REPORTS_DIR)/${stage}_summary.txt w]

proc tell {line} {
  upvar report_file report_file
  puts $line
  puts $report_file $line
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Slack, overall and at register and macro inputs alone
tell "Stage $stage, parasitics from the $parasitics"
set data_pins [concat [all_registers -data_pins] [get_pins -hierarchical */raddr_in*] [get_pins -hierarchical */ren_in]]
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    set worst_data [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -to $data_pins] 0]
    tell [format "  %-4s %-5s WNS %8.1f ps at %s, at register inputs %8.1f ps at %s" $corner $check \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]] \
      [get_property $worst_data slack] [get_full_name [get_property $worst_data endpoint]]]
  }
}
tell "  setup TNS [ps [sta::total_negative_slack_cmd max]] ps, hold TNS [ps [sta::total_negative_slack_cmd min]] ps"

# Clock arrival at the registers
foreach clock {clk_dpd} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_property $pin instance] ref_name]
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    set arrival [get_property $pin arrival_max_rise]
    if {[string match SDFH* $cell] && [lsearch -exact $clocks $clock] >= 0 && [string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  tell [format "  %-7s arrival at %4d registers, slow: mean %.1f ps, from %.1f to %.1f ps" $clock \
    [llength $arrivals] $mean [lindex $sorted 0] [lindex $sorted end]]
  if {$clock eq "clk_dpd"} {
    foreach pin [get_pins -hierarchical */rclk] {
      tell [format "    %s %+.1f ps from the mean" [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $mean}]]
    }
  }
}

# Cells
set counts {}
set areas {}
set total_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set total_area [expr {$total_area + $area}]
  set kinds [list "vt [lindex [split [$master getName] _] end]"]
  if {[string match hold* $name]} {
    lappend kinds hold
  }
  foreach kind $kinds {
    dict incr counts $kind
    dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
  }
}
set cell_count [tcl::mathop::+ {*}[lmap kind [dict keys $counts] {expr {[string match vt* $kind] ? [dict get $counts $kind] : 0}}]]
tell [format "  cells %d, %.1f um2 without macros, taps and fill" $cell_count $total_area]
foreach kind [lsort [dict keys $counts]] {
  tell [format "    %-8s %6d cells (%.1f%%), %8.1f um2 (%.1f%% of the area)" $kind [dict get $counts $kind] \
    [expr {100.0 * [dict get $counts $kind] / $cell_count}] [dict get $areas $kind] \
    [expr {100.0 * [dict get $areas $kind] / $total_area}]]
}
close $report_file
