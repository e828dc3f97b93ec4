# Hold paths of the shift mode: every register data pin that moves is timed on the scan clock

set check shift_timing
source [file join [file dirname [info script]] load_design.tcl]

# The netlist has no clock tree yet and no parasitics, so the clocks stay ideal.
proc load_netlist {} {
  foreach path [concat [setting CHECK_DESIGN] [setting CHECK_LIBS] [setting CHECK_SDC]] {
    if {![file readable $path]} {
      cannot_run "cannot read $path"
    }
  }
  foreach lef [setting CHECK_LEFS] {
    read_lef $lef
  }
  foreach lib [setting CHECK_LIBS] {
    read_liberty $lib
  }
  read_verilog [setting CHECK_DESIGN]
  link_design [setting CHECK_TOP]
  foreach sdc [setting CHECK_SDC] {
    read_sdc $sdc
  }
  sta::worst_slack_cmd min
}

if {[catch load_netlist error]} {
  cannot_run $error
}

set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set scan_clock [setting CHECK_SCAN_CLOCK]
if {[get_clocks -quiet $scan_clock] eq ""} {
  cannot_run "the $mode constraints define no clock $scan_clock"
}
set pins [all_registers -data_pins]
if {![llength $pins]} {
  cannot_run "the netlist has no register"
}

# data pins without a hold path
set constant 0
set asynchronous 0
set untimed {}
foreach pin $pins {
  if {[get_property $pin slack_min] < 1e29} {
    continue
  }
  set value [sta::pin_sim_logic_value $pin]
  if {$value eq "0" || $value eq "1"} {
    incr constant
    continue
  }
  set name [get_full_name $pin]
  set first_stage 0
  foreach pattern [setting CHECK_ASYNC_PINS] {
    if {[string match $pattern $name]} {
      set first_stage 1
    }
  }
  if {$first_stage} {
    incr asynchronous
  } else {
    lappend untimed $name
  }
}

set timed [expr {[llength $pins] - $constant - $asynchronous - [llength $untimed]}]
say [format "%d register data pins: %d timed for hold, %d held constant, %d fed by a reset pin, %d untimed" \
        [llength $pins] $timed $constant $asynchronous [llength $untimed]]
if {[llength $untimed]} {
  say "$mode $corner: FAIL [llength $untimed] data pins have no hold path, first [lindex $untimed 0]"
  exit 1
}
say "$mode $corner: PASS"
exit 0
