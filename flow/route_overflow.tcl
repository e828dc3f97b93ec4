# Overflow of a fresh global route on a copy of a routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(OVERFLOW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints after the tree, as the ECO rounds read them
# A round writes no constraints of its own, so every layout is timed by the same files.
set ::clock_tree_built 1
read_sdc $::env(DPD_SDC_FILE)
set_propagated_clock [all_clocks]

# Routing layers, capacity adjustments and clock trunk rules of the flow's global route
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE

# The flow routed before the fillers were placed
remove_fillers

# Signal wires and guides go, because the router keeps a net that has a route and counts
# its wires as blockages. Supply nets keep theirs.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
  $net clearGuides
}
puts "overflow: cleared the wires of $cleared nets"

# Route, keeping the printed congestion table
# The route may end with overflow, since the figure is what we are after.
pin_access
set route_args [list -congestion_report_file $::env(OVERFLOW_REPORT) -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)]
tee -variable route_text [list global_route {*}$route_args]

# Guides beside the database copy, for the column check
set guide_file [file join [file dirname $::env(OVERFLOW_DB)] route.guide]
write_guides $guide_file
puts "overflow: guides in $guide_file"

# Final congestion table: one row a layer and a total, each ending in max H / max V / total overflow
set start [string last "GRT-0096" $route_text]
if {$start < 0} {
  error "overflow: CANNOT RUN, the global route printed no final congestion table"
}
set row {^(\S+)\s+(\d+)\s+(\d+)\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$}
set layers {}
set layer_sum 0
set layer ""
foreach line [lrange [split [string range $route_text $start end] "\n"] 1 end] {
  if {![regexp $row [string trim $line] -> layer resource demand max_h max_v total]} {
    continue
  }
  if {$layer eq "Total"} {
    break
  }
  if {$resource > 0 || $total > 0} {
    lappend layers "$layer $total"
  }
  incr layer_sum $total
}
if {$layer ne "Total" || [llength $layers] == 0} {
  error "overflow: CANNOT RUN, the final congestion table has no layer rows or no total row"
}
if {$layer_sum != $total} {
  error "overflow: CANNOT RUN, the layers' overflow adds up to $layer_sum, the total row says $total"
}

# Congested gcells go to the report file, which must then be there
if {$total > 0 && ![file exists $::env(OVERFLOW_REPORT)]} {
  error "overflow: CANNOT RUN, overflow $total but no report in $::env(OVERFLOW_REPORT)"
}

puts "overflow: $::env(OVERFLOW_LABEL) total $total ([join $layers {, }]; max H $max_h, max V $max_v),\
  fresh global route of [file tail $::env(OVERFLOW_DB)]"
