# Pins on the west and east edges only

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bus {}
    foreach port [get_ports -quiet $pattern] {
      lappend bus [get_full_name $port]
    }
    if {[llength $bus] == 0} {
      error "Pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $bus]
  }
  return $names
}

# Ports of each interface go together, in bit order, within a stretch of the edge
# given as fractions of the die height from the south.
proc place_interface {edge low high patterns} {
  upvar die_height die_height
  set names [port_names $patterns]
  set region [format "%s:%.3f-%.3f" $edge [expr {$low * $die_height}] [expr {$high * $die_height}]]
  set_io_pin_constraint -region $region -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
  puts "Pins: [llength $names] on $region, $patterns"
}

# Clocks at the middle of the west edge
set clock_step 1.0
set clock_y [expr {$die_height / 2.0 - $clock_step}]
foreach clock [port_names {clk_dpd pclk scan_clk}] {
  place_pin -pin_name $clock -layer M4 -location [list 0 $clock_y] -force_to_die_boundary
  puts [format "Pins: %s fixed at the west edge, y = %.3f" $clock $clock_y]
  set clock_y [expr {$clock_y + $clock_step}]
}

# West edge, north to south
place_interface left 0.70 0.98 {cfr_valid cfr_i0* cfr_q0*}
place_interface left 0.55 0.70 {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}
place_interface left 0.42 0.48 {rst_dpd_n presetn test_mode scan_en}
place_interface left 0.34 0.42 {apb_prdata* apb_pready apb_pslverr}
place_interface left 0.20 0.34 {scan_in* scan_out*}
place_interface left 0.02 0.20 {cfr_i1* cfr_q1*}

# East edge, lane 0 north and lane 1 south
place_interface right 0.55 0.95 {dac_i0* dac_q0*}
place_interface right 0.48 0.52 {dac_valid}
place_interface right 0.05 0.45 {dac_i1* dac_q1*}
