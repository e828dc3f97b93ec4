# Timing ECO round on a routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Parasitics of the start
# The kit has one set of extraction rules, so one extraction serves both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

# Constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(DPD_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Worst and total negative slack of one corner and side, and the ends that miss
# An end timed by two clocks counts once, with its worse slack.
proc slack_figures {corner delay} {
  set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
      dict set ends $end $slack
    }
  }
  set total [tcl::mathop::+ 0.0 {*}[dict values $ends]]
  return [list [get_property $worst slack] $total [dict size $ends]]
}

# Slack at both corners and the limits, with the count of all misses
proc timing_report {label} {
  set misses 0
  foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
      lassign [slack_figures $corner $delay] worst total ends
      puts [format "eco: %-5s %s %-5s WNS %7.1f ps, TNS %7.1f ps, %d ends missing" \
        $label $corner $check $worst $total $ends]
      incr misses $ends
    }
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts "eco: $label limits, $slew slew, $capacitance capacitance and $fanout fanout violations"
  return [expr {$misses + $slew + $capacitance + $fanout}]
}

# Master, place and orientation of every cell but the fillers
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

# Pin shapes of every signal net
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Size and extent of the wire of every signal net
proc net_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] {}
    } else {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire length] [$wire count] [$wire getLength] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $wires
}

# Start
set start_misses [timing_report start]
set start_cells [cell_state]
set start_pins [net_pins]
set start_wires [net_wires]

# Repair with the flow's margins
# The router's own options for the round come from its make include.
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper {*}$::env(ECO_REPAIR_TIMING_ARGS)

# Setup again while ends miss
# One setup repair can stop short of closing every end (planted run: -347.6 to
# -177.6 ps in the first round, +0.7 ps after a second).
for {set round 2} {$round <= 3 && [sta::worst_slack_cmd max] < 0} {incr round} {
  puts [format "eco: repair round %d from setup WNS %.1f ps" $round [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  repair_timing_helper -setup {*}$::env(ECO_REPAIR_TIMING_ARGS)
}

# Cells that the repair added, resized or moved
set changed_cells {}
dict for {name state} [cell_state] {
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $state} {
    lappend changed_cells $name
  }
}
set changed_cells [lsort $changed_cells]

# Legalization of the changed cells alone
# Every other cell is locked where it stands, so that its wires stay valid.
if {[llength $changed_cells] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $changed_cells [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of the nets whose pins changed or moved
set repinned 0
dict for {name terms} [net_pins] {
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr repinned
}
global_route -end_incremental
puts "eco: [llength $changed_cells] cells changed by the repair, $repinned nets with changed pins"

# Detailed routing, with the flow's antenna repair
if {[llength $changed_cells] > 0 || $repinned > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$route_args
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Routing checks
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
drt::check_drc -output_file $drc_report
set handle [open $drc_report r]
set routing_violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]

# Opens and dead ends, by the router's own check, which sets wiring_faults
source $::env(ECO_WIRING_TCL)

# Nets between two pins or more without a wire
set unrouted 0
foreach net [$block getNets] {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && $terms > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $routing_violations routing violations, $antenna_violations antenna violations,\
  $wiring_faults wiring faults, $unrouted unrouted nets"

# Changes against the start
set cells_added 0
set cells_resized 0
set cells_moved 0
set end_cells [cell_state]
dict for {name state} $end_cells {
  if {![dict exists $start_cells $name]} {
    incr cells_added
  } elseif {[lindex $state 0] ne [lindex [dict get $start_cells $name] 0]} {
    incr cells_resized
  } elseif {$state ne [dict get $start_cells $name]} {
    incr cells_moved
  }
}
set cells_removed 0
foreach name [dict keys $start_cells] {
  if {![dict exists $end_cells $name]} {
    incr cells_removed
  }
}
set nets_rerouted 0
dict for {name wire} [net_wires] {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire} {
    incr nets_rerouted
  }
}
puts "eco: $cells_added cells added, $cells_removed removed, $cells_resized resized, $cells_moved moved,\
  $nets_rerouted nets rerouted"

# Outputs, written before the extraction
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v

# Extraction and timing of the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set end_misses [timing_report end]
set timing_file $::env(REPORTS_DIR)/6_eco_timing.rpt
report_checks -path_delay max -corner slow > $timing_file
report_checks -path_delay min -corner fast >> $timing_file

# Summary for make
set summary [open $::env(REPORTS_DIR)/6_eco_summary.txt w]
puts $summary "# Written by flow/eco.tcl"
foreach name {start_misses end_misses cells_added cells_removed cells_resized cells_moved nets_rerouted \
    routing_violations antenna_violations wiring_faults unrouted} {
  puts $summary "$name [set $name]"
}
close $summary

if {$end_misses + $routing_violations + $antenna_violations + $wiring_faults + $unrouted > 0} {
  error "eco: the result still misses, see above"
}
