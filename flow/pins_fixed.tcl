# Pins at the places of the 1 GHz grade's abstract, so that both grades fit one slot

set block [ord::get_db_block]
set places [open $::env(DPD_PIN_PLACES)]
set placed {}
while {[gets $places line] >= 0} {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
    continue
  }
  lassign [split $line ,] name layer x_min y_min x_max y_max
  if {[$block findBTerm $name] eq "NULL"} {
    error "Pins: $name of $::env(DPD_PIN_PLACES) is no port of the block"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]] \
    -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
  dict set placed $name 1
}
close $places

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    error "Pins: [$bterm getName] has no place in $::env(DPD_PIN_PLACES)"
  }
}
puts "Pins: [dict size $placed] placed as listed in $::env(DPD_PIN_PLACES)"
