# Clock trunks on M6 and M7, with the router's own net rule

# Tree nets that drive only tree buffers take the two upper signal layers,
# which are the least resistive, so that the long runs of the strip add
# little to the insertion delay. Nets at the registers stay on M4 to M7.
set trunks {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
  }
  if {$loads > 0 && $loads == $buffers} {
    lappend trunks [$net getName]
  }
}
set_net_routing -layers M6-M7 [get_nets $trunks]
puts "Clock trunks: [llength $trunks] nets on M6 and M7"
