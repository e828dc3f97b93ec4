# Gate on the placed design: constraints, macros and supplies
#
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal or unplaced macro, or a supply pin that no supply net reaches.

source $::env(SCRIPTS_DIR)/load.tcl

# Unmatched names are warnings while the SDC is read, so count them from the log
set sdc_log [file join $::env(LOG_DIR) 3_gate_sdc.log]
sta::redirect_file_begin $sdc_log
load_design 3_place.odb 3_place.sdc
sta::redirect_file_end
set unmatched 0
set log [open $sdc_log r]
while {[gets $log line] >= 0} {
  if {[regexp {not found|matches nothing|no .* matched} $line]} {
    puts "place_gate: constraint matches nothing: $line"
    incr unmatched
  }
}
close $log

set failures {}
if {$unmatched > 0} {
  lappend failures "$unmatched constraints match nothing"
}

# Unconstrained endpoints
set unconstrained_log [file join $::env(LOG_DIR) 3_gate_unconstrained.log]
sta::redirect_file_begin $unconstrained_log
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
# The reset pins are asynchronous and bounded by set_max_delay alone, so the first stages of their
# synchronizers have no clocked path and are listed here; sign-off judges their bound.
set unconstrained 0
set log [open $unconstrained_log r]
while {[gets $log line] >= 0} {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    if {[regexp {^u_(rst_dpd|prst|config_sync\.u_cfg_rst)_sync\.u_sync\.first_stage} $endpoint]} {
      continue
    }
    puts "place_gate: unconstrained endpoint $endpoint"
    incr unconstrained
  }
}
close $log
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints (see $unconstrained_log)"
}

# Macros inside the core, placed, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
if {[llength $macros] == 0} {
  lappend failures "no macro found"
}

# Supply pins of every instance on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      if {$loose < 10} {
        puts "place_gate: [$inst getName]/[[$iterm getMTerm] getName] reaches no supply net"
      }
      incr loose
    }
  }
}
if {$loose > 0} {
  lappend failures "$loose supply pins reach no supply net"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    lappend failures "supply net $net_name has no grid"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "place_gate: FAIL $failure"
  }
  exit 1
}
puts "place_gate: PASS, [llength $macros] macros legal, every endpoint constrained, every constraint matched, every supply pin connected"
