# Functional ECO of release 1.1 (programmable trap decay) on release 1.0's routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

# Difference of the synthesized netlists
set new_registers {}
set endpoints {}
set boundary [dict create]
set cone_cells {}
set handle [open $::env(TRAP_ECO_DIFFERENCE) r]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    register { lappend new_registers [lrange $line 1 end] }
    removed { error "trap_decay_eco: register [lindex $line 1] is removed by the patch, which this round does not do" }
    endpoint { lappend endpoints [lrange $line 1 end] }
    boundary { dict set boundary [lindex $line 1] [lindex $line 2] }
    cell { lappend cone_cells [lrange $line 1 end] }
    default { error "trap_decay_eco: cannot read the line {$line}" }
  }
}
close $handle
puts "trap_decay_eco: [llength $cone_cells] cone cells, [llength $new_registers] new registers,\
  [llength $endpoints] changed endpoints"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "trap_decay_eco: no cell $name in the start block"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "trap_decay_eco: cell $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_name {name} {
  return "eco_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]"
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Start
set start_cells [cell_state]
set start_pins [net_pins]
set start_wires [net_wires]

remove_fillers
global_route -start_incremental

# Nets of the start block that the cone reads
# An input port is taken behind its buffers, where the logic of the start block reads it.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "trap_decay_eco: no net on port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

proc output_net {inst_name pin} {
  set iterm [find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [eco_name "${inst_name}_$pin"]]
    $iterm connect $net
  }
  return $net
}

# New registers, unplaced until the cone is placed
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set new_flops {}
foreach register $new_registers {
  lassign $register name master clock d_net siblings
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block $flop_master $name]
  set net [odb::dbNet_create $block [eco_name "${name}_qn"]]
  [$inst findITerm QN] connect $net
  dict set new_flops $name [list $inst $d_net $siblings $clock]
}

# Each net of the cone, by its name in the patched netlist
set net_of [dict create]
set tie_count 0
proc cone_net {name} {
  global net_of boundary block
  if {[dict exists $net_of $name]} {
    return [dict get $net_of $name]
  }
  if {[dict exists $boundary $name]} {
    set label [dict get $boundary $name]
    regexp {^(\w+):(.*)$} $label -> kind rest
    switch -- $kind {
      reg - new - macro - gate {
        regexp {^(.*)/([^/]+)$} $rest -> inst_name pin
        set net [output_net $inst_name $pin]
      }
      port { set net [port_net $rest] }
      const { return $label }
      default { error "trap_decay_eco: boundary $label" }
    }
  } else {
    set net [odb::dbNet_create $block [eco_name $name]]
  }
  dict set net_of $name $net
  return $net
}

# A constant input gets a tie cell of its own beside the cell that reads it
proc connect_pin {iterm name} {
  global tie_count db block new_cells
  set net [cone_net $name]
  if {[string match const:* $net]} {
    set high [expr {$net eq "const:1"}]
    set master [$db findMaster [expr {$high ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set tie [odb::dbInst_create $block $master "eco_tie_$tie_count"]
    set net [odb::dbNet_create $block "eco_tie_${tie_count}_out"]
    [$tie findITerm [expr {$high ? "H" : "L"}]] connect $net
    lappend new_cells $tie
    incr tie_count
  }
  $iterm connect $net
}

# Cone cells
set new_cells {}
foreach record $cone_cells {
  lassign $record name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "trap_decay_eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [eco_name $name]]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "trap_decay_eco: $master_name has no pin $pin"
    }
    connect_pin $iterm $net_name
  }
  lappend new_cells $inst
}
dict for {name flop} $new_flops {
  lassign $flop inst d_net siblings
  connect_pin [$inst findITerm D] $d_net
}

# Drive of the new flops
# The flow keeps scan flops from the repair, so a flop that drives a wide select (the one-hot
# decay copy has 13 to 20 loads) is sized here. SDFHx1 there takes about 200 ps from clock to QN,
# which the trap loop cannot afford.
set wide_master [$db findMaster SDFHx4_ASAP7_75t_R]
set wide_loads 8
set sized_flops 0
dict for {name flop} $new_flops {
  set inst [lindex $flop 0]
  set loads [llength [[[$inst findITerm QN] getNet] getITerms]]
  if {$loads - 1 > $wide_loads} {
    $inst swapMaster $wide_master
    incr sized_flops
  }
}
puts "trap_decay_eco: $sized_flops new flops of more than $wide_loads loads sized to [$wide_master getName]"

# Changed endpoints move from the old cone to the new one
# A port is driven through its output buffer, whose input is the endpoint.
set swept_nets {}
foreach endpoint $endpoints {
  lassign $endpoint kind target net_name
  if {$kind eq "port"} {
    set bterm [$block findBTerm $target]
    set driver [driver_of [$bterm getNet]]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      error "trap_decay_eco: port $target has no output buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    regexp {^(.*)/([^/]+)$} $target -> inst_name pin
    set iterm [find_iterm $inst_name $pin]
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend swept_nets $old_net
  }
  connect_pin $iterm $net_name
}

# Old cells left without a load
# Flops, clock gates, macros, clock-tree buffers and the kept scan enable tree are never removed.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

set removed_cells {}
while {[llength $swept_nets] > 0} {
  set net [lindex $swept_nets 0]
  set swept_nets [lrange $swept_nets 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength $drivers] != 1 || ![removable [lindex $drivers 0]]} {
    continue
  }
  set driver [lindex $drivers 0]
  set busy 0
  foreach output [$driver getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set busy 1
        }
      }
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach output [$driver getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set output_net [$output getNet]
      $output disconnect
      if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
        odb::dbNet_destroy $output_net
      }
    }
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    if {[lsearch -exact $swept_nets $input] < 0} {
      lappend swept_nets $input
    }
  }
}
puts "trap_decay_eco: [llength $removed_cells] old cells without a load removed"

# Placement of the new cells
# Each new cell goes to the mean of what it connects to, the start cells fixed and the new ones
# moving, until the cone settles. A net of the start block pulls only from its driver, since its
# other loads say nothing about where the new logic belongs.
set new_insts [concat $new_cells [lmap {name flop} $new_flops {lindex $flop 0}]]
set moving [dict create]
foreach inst $new_insts {
  dict set moving [$inst getName] 1
}
set core [$block getCoreArea]
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]

set anchors [dict create]
set partners [dict create]
foreach inst $new_insts {
  set name [$inst getName]
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set new_net [string match eco_* [$net getName]]
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      set other_name [[$other getInst] getName]
      if {[dict exists $moving $other_name]} {
        lappend others $other_name
      } elseif {$new_net || [$other isOutputSignal]} {
        lappend points [center [$other getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set anchors $name $points
  dict set partners $name $others
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Cells deep in the cone touch no start cell, so they start from their placed neighbours
set position [dict create]
foreach inst $new_insts {
  set points [dict get $anchors [$inst getName]]
  if {[llength $points] > 0} {
    dict set position [$inst getName] [mean $points]
  }
}
set cone_center [expr {[dict size $position] > 0 ? [mean [dict values $position]] : $core_center}]
for {set round 0} {$round < 100 && [dict size $position] < [llength $new_insts]} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $position $name]} {
      continue
    }
    set points [lmap other [dict get $partners $name] {
      expr {[dict exists $position $other] ? [dict get $position $other] : [continue]}
    }]
    if {[llength $points] > 0} {
      dict set position $name [mean $points]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $position [$inst getName]]} {
    dict set position [$inst getName] $cone_center
  }
}
for {set round 0} {$round < 300} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    set points [dict get $anchors $name]
    foreach other [dict get $partners $name] {
      lappend points [dict get $position $other]
    }
    if {[llength $points] > 0} {
      dict set position $name [mean $points]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Clock, scan enable and chain of each new flop
# The flop takes the leaf of the nearest start flop on the same clock gate or root and is stitched
# in behind it. A flop that ends its chain drives the scan output, so it is passed over.
proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return NULL
}

dict for {name flop} $new_flops {
  lassign $flop inst d_net siblings clock
  lassign [center $inst] x y
  set best {}
  foreach sibling $siblings {
    set other [$block findInst $sibling]
    if {$other eq "NULL"} {
      continue
    }
    lassign [center $other] other_x other_y
    lappend best [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
  }
  set chosen NULL
  foreach candidate [lsort -integer -index 0 $best] {
    set other [lindex $candidate 1]
    if {[scan_successor $other] ne "NULL"} {
      set chosen $other
      break
    }
  }
  if {$chosen eq "NULL"} {
    error "trap_decay_eco: no start flop to clock and stitch $name from"
  }
  [$inst findITerm CLK] connect [[$chosen findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$chosen findITerm SE] getNet]
  set successor [scan_successor $chosen]
  [$inst findITerm SI] connect [[$chosen findITerm QN] getNet]
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]
  puts "trap_decay_eco: $name on [[[$chosen findITerm CLK] getNet] getName] of $clock,\
    chain [$chosen getName] -> $name -> [[$successor getInst] getName]"
}

# Legalization of the new cells alone, every start cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
puts "trap_decay_eco: $repinned nets with changed pins"

# Detailed routing, with the flow's antenna repair
# Rerouted long nets can break the antenna rules again, so the repair repeats ahead of fill.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_trap_decay_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Routing checks
set drc_report $::env(REPORTS_DIR)/6_trap_decay_drc.rpt
drt::check_drc -output_file $drc_report
set handle [open $drc_report r]
set routing_violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_trap_decay_antennas.log]
source $::env(ECO_WIRING_TCL)

set unrouted 0
foreach net [$block getNets] {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && $terms > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "trap_decay_eco: $routing_violations routing violations, $antenna_violations antenna violations,\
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
set new_flop_count [dict size $new_flops]
set changed_endpoints [llength $endpoints]
puts "trap_decay_eco: $cells_added cells added, $cells_removed removed, $cells_resized resized, $cells_moved moved,\
  $nets_rerouted nets rerouted, $new_flop_count new flops"

# Outputs
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef

# Scan chains of the result, from each scan input through buffers and inverters to a scan output
proc next_stop {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "trap_decay_eco: scan path from [$net getName] reaches {$found}"
  }
  return [lindex $found 0]
}

set chain_file [open $::env(REPORTS_DIR)/6_trap_decay_chains.csv w]
puts $chain_file "chain,scan_in,scan_out,flops"
set chain 0
while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set stop [next_stop [$bterm getNet]]
  set flops 0
  while {[lindex $stop 0] eq "flop"} {
    incr flops
    if {$flops > 100000} {
      error "trap_decay_eco: scan chain $chain loops"
    }
    set stop [next_stop [[[lindex $stop 1] findITerm QN] getNet]]
  }
  puts $chain_file "$chain,scan_in\[$chain\],[lindex $stop 1],$flops"
  puts "trap_decay_eco: chain $chain, $flops flops to [lindex $stop 1]"
  incr chain
}
close $chain_file

# Summary for make
set summary [open $::env(REPORTS_DIR)/6_trap_decay_summary.txt w]
puts $summary "# Written by eco/trap_decay_eco.tcl"
foreach name {cells_added cells_removed cells_resized cells_moved nets_rerouted new_flop_count changed_endpoints \
    routing_violations antenna_violations wiring_faults unrouted} {
  puts $summary "$name [set $name]"
}
foreach endpoint $endpoints {
  puts $summary "endpoint [lindex $endpoint 0] [lindex $endpoint 1]"
}
close $summary

if {$cells_moved + $cells_resized + $routing_violations + $antenna_violations + $wiring_faults + $unrouted > 0} {
  error "trap_decay_eco: the result misses, see above"
}
