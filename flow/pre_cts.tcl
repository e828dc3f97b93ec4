# Clock tree set-up

# Clock wires are estimated as M5, where the tree runs, in place of the
# platform's average of all layers, which is more than twice as resistive.
set_wire_rc -clock -layer M5

# Read clocks of the gain tables off the tree
# The tree builder would give the eight macro clock pins a tree of their own,
# balanced apart from the registers. They join the register tree after it is
# built, early by one level. Where a read clock gate drives the macro pin, the
# gate's clock pin leaves the tree instead, and the gate moves next to the
# macro pin so that its output wire stays short.
set ::macro_clocks {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm rclk]
  set net [$pin getNet]
  set gate {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq {}} {
    lappend ::macro_clocks [list [$inst getName] [$net getName]]
    $pin disconnect
    puts "Clock tree: [$inst getName]/rclk taken off [$net getName]"
    continue
  }

  set gate_clock [$gate findITerm CLK]
  set root [$gate_clock getNet]
  lappend ::macro_clocks [list [$inst getName] [$root getName] [$gate getName]]
  $gate_clock disconnect

  # A gate that the floorplan placed beside its pin stays there
  if {[$gate getPlacementStatus] eq "FIRM"} {
    puts "Clock tree: [$gate getName]/CLK taken off [$root getName], gate kept on its reserved site"
    continue
  }

  # Against the macro edge that holds the pin; the legalizer after the tree
  # moves it to the nearest free site outside the halo
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set gate_width [[$gate getMaster] getWidth]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set gate_x [expr {[$macro_box xMin] - $gate_width}]
  } else {
    set gate_x [expr {[$macro_box xMax]}]
  }
  set gate_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  puts [format "Clock tree: %s/CLK taken off %s, gate placed at (%.2f, %.2f) beside %s/rclk" [$gate getName] \
    [$root getName] [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] [$inst getName]]
}
