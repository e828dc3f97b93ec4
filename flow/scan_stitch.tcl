# Scan chains stitched by location, and the scan enable tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set first_stage_pattern {*sync*first_stage*}

# Functional clock port behind a clock pin
# The trace passes clock gates by their CLK pin and other cells by every
# input, so the root mux gives both its functional and its scan clock.
proc clock_ports {net depth} {
  global clock_ports_of
  if {[info exists clock_ports_of($net)]} {
    return $clock_ports_of($net)
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  if {$depth < 24} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set inputs [list [$driver findITerm CLK]]
      } else {
        set inputs {}
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend inputs $input
          }
        }
      }
      foreach input $inputs {
        set input_net [$input getNet]
        if {$input_net ne "NULL"} {
          lappend ports {*}[clock_ports $input_net [expr {$depth + 1}]]
        }
      }
    }
  }
  set clock_ports_of($net) [lsort -unique $ports]
  return $clock_ports_of($net)
}

# Flops by clock domain
set domain_flops(clk_dpd) {}
set domain_flops(pclk) {}
# Spare flops reserved at the floorplan join no chain
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domains {}
  foreach port [clock_ports $clock_net 0] {
    if {$port eq "clk_dpd" || $port eq "pclk"} {
      lappend domains $port
    }
  }
  if {[llength $domains] != 1} {
    error "Scan: [$inst getName] is clocked from {$domains}, not from exactly one of clk_dpd and pclk"
  }
  lappend domain_flops([lindex $domains 0]) $inst
}
puts "Scan: [llength $domain_flops(clk_dpd)] flops on clk_dpd, [llength $domain_flops(pclk)] on pclk"

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
  return [expr {[lindex $a 1] - [lindex $b 1]}]
}

proc by_y {a b} {
  return [expr {[lindex $a 2] - [lindex $b 2]}]
}

# One chain runs east along the south half of its stripe and back west along
# the north half, so that both ends lie near the scan pins on the west edge.
proc serpentine {flops} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[location $inst]]
  }
  set points [lsort -command by_y $points]
  set half [expr {[llength $points] / 2}]
  set east [lsort -command by_x [lrange $points 0 [expr {$half - 1}]]]
  set west [lsort -decreasing -command by_x [lrange $points $half end]]
  set order {}
  foreach point [concat $east $west] {
    lappend order [lindex $point 0]
  }
  return $order
}

# Stripes of equal count for the clk_dpd chains, north to south
set points {}
foreach inst $domain_flops(clk_dpd) {
  lappend points [list $inst {*}[location $inst]]
}
set points [lsort -decreasing -command by_y $points]
set stripe_count [expr {$chain_count - 1}]
set total [llength $points]
set start 0
for {set chain 0} {$chain < $stripe_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $stripe_count}]
  set stripe {}
  foreach point [lrange $points $start [expr {$end - 1}]] {
    lappend stripe [lindex $point 0]
  }
  set chains($chain) [serpentine $stripe]
  set start $end
}
set chains($stripe_count) [serpentine $domain_flops(pclk)]

# A synchronizer's first stage may not end a chain
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order $chains($chain)
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index >= 0 && [string match $first_stage_pattern [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "Scan: chain $chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set moved [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $moved]
    puts "Scan: chain $chain ends on [$moved getName] in place of a synchronizer's first stage"
  }
  set chains($chain) $order
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitching
# SDFH has QN only, so the chain inverts at every flop, which shifting
# does not mind.
set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order $chains($chain)
  set previous [port_net "scan_in\[$chain\]"]
  set length 0.0
  set last_point {}
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    set point [location $inst]
    if {$last_point ne {}} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    }
    set last_point $point
  }

  # The RTL ties each scan output low: the port moves to the chain's end
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    error "Scan: no port scan_out\[$chain\]"
  }
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    lappend tie_nets [$tie_net getName]
  }
  $scan_out connect $previous
  puts [format "Scan: chain %2d, %4d flops, %.0f um between flops, from %s to %s" \
    $chain [llength $order] [expr {$length / $dbu}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Drivers left without a load by the moved outputs
set removed 0
while {[llength $tie_nets] > 0} {
  set net [$block findNet [lindex $tie_nets 0]]
  set tie_nets [lrange $tie_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach driver $drivers {
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend tie_nets [[$input getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "Scan: $removed cells that tied the scan outputs low removed"

# Scan enable tree
# Leaves drive up to 24 loads in one bin of the strip, one middle buffer
# serves every 50 um of its length, and a root sits at the west edge. The
# tree is kept from buffer removal before the timing-driven placement.
set threshold_suffix [lindex [split $::env(TAP_CELL_NAME) _] end]
set leaf_master [[ord::get_db] findMaster "BUFx4f_ASAP7_75t_$threshold_suffix"]
set trunk_master [[ord::get_db] findMaster "BUFx12f_ASAP7_75t_$threshold_suffix"]
set leaf_loads 24
set bin_width [expr {20.0 * $dbu}]
set segment_width [expr {50.0 * $dbu}]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

proc add_buffer {master name net_name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm Y] connect $net
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [location $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set scan_enable [$block findNet scan_en]
set bins {}
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [location [$iterm getInst]] x y
  dict lappend bins [list [expr {int(($x - [$core xMin]) / $bin_width)}] [expr {$y > $core_middle}]] $iterm
}

set leaves {}
foreach key [lsort [dict keys $bins]] {
  set loads [dict get $bins $key]
  set group_count [expr {([llength $loads] + $leaf_loads - 1) / $leaf_loads}]
  for {set group 0} {$group < $group_count} {incr group} {
    set members [lrange $loads [expr {$group * $leaf_loads}] [expr {($group + 1) * $leaf_loads - 1}]]
    set insts {}
    foreach iterm $members {
      lappend insts [$iterm getInst]
    }
    set index [llength $leaves]
    set leaf [add_buffer $leaf_master "scan_en_leaf_$index" "scan_en_leaf_${index}_out" [centroid $insts]]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect [[$leaf findITerm Y] getNet]
    }
    lappend leaves $leaf
  }
}

set segments {}
foreach leaf $leaves {
  lassign [location $leaf] x y
  dict lappend segments [expr {int(($x - [$core xMin]) / $segment_width)}] $leaf
}
set root [add_buffer $trunk_master scan_en_root scan_en_trunk [list [$core xMin] $core_middle]]
[$root findITerm A] connect $scan_enable
foreach key [lsort -integer [dict keys $segments]] {
  set members [dict get $segments $key]
  set middle [add_buffer $trunk_master "scan_en_middle_$key" "scan_en_middle_${key}_out" [centroid $members]]
  [$middle findITerm A] connect [[$root findITerm Y] getNet]
  foreach leaf $members {
    [$leaf findITerm A] connect [[$middle findITerm Y] getNet]
  }
}
foreach name [concat scan_en_root [lmap key [dict keys $segments] {string cat scan_en_middle_ $key}] [lmap leaf $leaves {$leaf getName}]] {
  set_dont_touch [get_cells $name]
}
# New buffers join the supplies, and cell and net names stay apart so that a written netlist reads back
global_connect
puts "Scan: scan_en tree of 1 root, [dict size $segments] middle and [llength $leaves] leaf buffers"
