# Macro read clocks, then timing repair behind the clock tree

set block [ord::get_db_block]

# Nets of a tree from its root, through buffers but not through clock gates
proc tree_nets {root_name} {
  set block [ord::get_db_block]
  set nets [list $root_name]
  set queue [list $root_name]
  while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $nets [$output getName]] < 0} {
        lappend nets [$output getName]
        lappend queue [$output getName]
      }
    }
  }
  return $nets
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc rise_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

# Mean clock arrival at the clk_dpd registers
set arrival_sum 0.0
set register_count 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_property $pin instance] ref_name]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set arrival [get_property $pin arrival_max_rise]
  if {[string match SDFH* $cell] && [lsearch -exact $clocks clk_dpd] >= 0 && [string is double -strict $arrival]} {
    set arrival_sum [expr {$arrival_sum + $arrival}]
    incr register_count
  }
}
set mean_arrival [expr {$arrival_sum / $register_count}]
puts [format "Clock tree: mean arrival at %d clk_dpd registers %.1f ps" $register_count $mean_arrival]

# Each macro takes its own buffer on the nearest ungated tree net on which it
# is clocked 10 to 90 ps ahead of the mean register arrival, measured with its
# wire. An early macro clock moves slack from the address stage into the read
# stage and eases the macro's hold, and the insertion delay does not grow.
# The buffer stands beside the net's driver, so that the tree net sees one
# small input and the long wire to the macro hangs on the buffer. Hung on the
# tree net itself, the macro's wire slowed that net's registers by up to 70 ps.
# Behind a read clock gate the buffer drives the gate's clock pin instead. The
# offset is still measured at the macro pin, and the window of tap arrivals
# moves ahead by the gate's delay, measured with the buffer beside the gate.
set early_least 10.0
set early_most 90.0
set macro_clock_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

proc macro_clock_buffer {master macro_name clock_pin} {
  set block [ord::get_db_block]
  set buffer_name "macro_clock_buffer_[regsub -all {_+} [regsub -all {[^A-Za-z0-9]} $macro_name _] _]"
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set buffer_net [odb::dbNet_create $block "${buffer_name}_out"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net
  return $buffer
}

foreach entry $::macro_clocks {
  lassign $entry macro_name root_name gate_name
  set macro [$block findInst $macro_name]
  set pin [$macro findITerm rclk]
  set gate_delay 0.0
  if {$gate_name ne {}} {
    set gate [$block findInst $gate_name]
    set pin [$gate findITerm CLK]
    set buffer [macro_clock_buffer $macro_clock_master $macro_name $pin]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $root_name]
    estimate_parasitics -placement
    set gate_delay [expr {[rise_arrival $macro_name/rclk] - [rise_arrival $gate_name/CLK]}]
    [$buffer findITerm A] disconnect
    puts [format "Clock tree: %s delays %s/rclk by %.1f ps" $gate_name $macro_name $gate_delay]
  }
  set pin_box [$pin getBBox]
  set candidates {}
  foreach net_name [tree_nets $root_name] {
    set driver [driver_pin [$block findNet $net_name]]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set early [expr {$mean_arrival - [rise_arrival $driver_name] - $gate_delay}]
    if {$early < $early_least || $early > $early_most + 40.0} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    set tap_x [$box xMin]
    set tap_y [$box yMin]

    # A gate on a site reserved at the floorplan taps the net at its pin nearest the gate rather
    # than at its driver, so that its buffer hangs on a tree net near it. The root and the other
    # macros' buffers are no such net.
    if {$gate_name ne {} && [[$block findInst $gate_name] getPlacementStatus] eq "FIRM"} {
      if {$net_name eq $root_name || [string match macro_clock_buffer_* $net_name]} {
        continue
      }
      foreach iterm [[$block findNet $net_name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set reach [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
        if {$reach < $distance} {
          set distance $reach
          set tap_x [$box xMin]
          set tap_y [$box yMin]
        }
      }
    }
    lappend candidates [list $net_name [expr {double($distance) / $dbu}] $tap_x $tap_y]
  }

  if {$gate_name eq {}} {
    set buffer [macro_clock_buffer $macro_clock_master $macro_name $pin]
  }
  set buffer_name [$buffer getName]
  set buffer_input [$buffer findITerm A]

  set chosen {}
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 29] {
    lassign $candidate net_name distance driver_x driver_y
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    $buffer_input connect [$block findNet $net_name]
    estimate_parasitics -placement
    set offset [expr {[rise_arrival $macro_name/rclk] - $mean_arrival}]
    if {$offset <= -$early_least && $offset >= -$early_most} {
      set chosen [list $net_name $distance]
      break
    }
    $buffer_input disconnect
  }
  if {$chosen eq {}} {
    error "Clock tree: no net near $macro_name clocks it $early_least to $early_most ps ahead of the registers"
  }
  set_dont_touch [get_cells $buffer_name]
  puts [format "Clock tree: %s/rclk through %s on %s, tap %.1f um away, %+.1f ps from the mean register arrival" \
    $macro_name $buffer_name {*}$chosen $offset]
}
global_connect

# Constraints again
# The port budgets count from the mean clock arrival at the registers, which
# the constraints can only give once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(DPD_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
