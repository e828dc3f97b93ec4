# Clock tree set-up

# Clock wires are estimated as M5, where the tree runs, in place of the
# platform's average of all layers, which is more than twice as resistive.
set_wire_rc -clock -layer M5

# Read clocks of the gain tables off the tree
# The tree builder would give the six macro clock pins a tree of their own,
# balanced apart from the registers. They join the register tree after it is
# built, early by one level.
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm rclk]
  set net [$pin getNet]
  lappend ::macro_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
  puts "Clock tree: [$inst getName]/rclk taken off [$net getName]"
}
