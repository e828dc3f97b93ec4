# Insertion delay, skew and scheduled offsets of each clock in one mode and corner

set check clock_tree
source [file join [file dirname [info script]] load_design.tcl]

if {[catch {load_design; read_constraints} error]} {
  cannot_run $error
}

set unit [picoseconds]
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set insertion_limit [setting CHECK_INSERTION_PS]
set skew_limit [setting CHECK_SKEW_PS]
set offset_limit [setting CHECK_OFFSET_PS]
set failures {}

# scheduled offsets: sink pattern, offset in ps, reason
set offsets {}
if {[info exists ::env(CHECK_OFFSETS)] && $::env(CHECK_OFFSETS) ne ""} {
  set list_file $::env(CHECK_OFFSETS)
  if {[catch {open $list_file} handle]} {
    cannot_run "cannot read $list_file"
  }
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ","]
    set sink [string trim [lindex $fields 0]]
    set offset [string trim [lindex $fields 1]]
    set reason [string trim [join [lrange $fields 2 end] ","]]
    if {$sink eq "sink"} {
      continue
    }
    if {![string is double -strict $offset] || $reason eq ""} {
      cannot_run "$list_file:$number: wants sink, offset in ps and reason"
    }
    lappend offsets [list $sink $offset $reason $number]
  }
  close $handle
}

# sinks: register clock pins and memory clock pins
set sinks [all_registers -clock_pins]
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_memory]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
      lappend sinks $pin
    }
  }
}

set matched {}
foreach name [setting CHECK_CLOCKS] {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    cannot_run "the $mode constraints define no clock $name"
  }
  set fall_edge [expr {[lindex [$clock waveform] 1] * 1e12}]

  # a sink behind an inverter is triggered by the falling source edge
  set latency {}
  foreach pin $sinks {
    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $name] < 0} {
      continue
    }
    set rise [expr {[get_property $pin arrival_max_rise] * $unit}]
    set fall [expr {[get_property $pin arrival_max_fall] * $unit}]
    if {$fall < $rise} {
      set rise [expr {$rise - $fall_edge}]
    }
    dict set latency [get_full_name $pin] $rise
  }
  if {![dict size $latency]} {
    lappend failures "$name reaches no sink"
    say "$name reaches no sink"
    continue
  }

  # listed sinks stand apart from the balanced ones
  set listed {}
  foreach row $offsets {
    set pattern [lindex $row 0]
    foreach pin [dict keys $latency] {
      # an exact name matches too, because the brackets of generate blocks are classes in a pattern
      if {$pin eq $pattern || [string match $pattern $pin]} {
        dict set listed $pin $row
        dict incr matched [lindex $row 3]
      }
    }
  }
  set balanced {}
  dict for {pin value} $latency {
    if {![dict exists $listed $pin]} {
      lappend balanced $value
    }
  }
  if {![llength $balanced]} {
    lappend failures "$name has only listed sinks"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$balanced] / [llength $balanced]}]
  set skew [expr {[tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced]}]
  set insertion [tcl::mathfunc::max {*}[dict values $latency]]
  say [format "%-9s insertion %.1f ps (at most %g), skew %.1f ps over %d sinks (at most %g), balanced at %.1f ps" \
          $name $insertion $insertion_limit $skew [llength $balanced] $skew_limit $mean]
  if {$insertion > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps" $name $insertion]
  }
  if {$skew > $skew_limit} {
    set late [lindex [lsort -real -stride 2 -index 1 -decreasing $latency] 0]
    lappend failures [format "%s skew %.1f ps" $name $skew]
    say "          latest sink $late"
  }

  # each listed sink within its window and near its listed offset
  dict for {pin row} $listed {
    lassign $row pattern offset reason
    set measured [expr {[dict get $latency $pin] - $mean}]
    say [format "          offset %s: listed %g ps, measured %.1f ps (%s)" $pin $offset $measured $reason]
    if {abs($measured) > $offset_limit || abs($offset) > $offset_limit} {
      lappend failures [format "%s offset %.1f ps" $pin $measured]
    }
    # a listed sink may stray from its offset as far as a balanced sink from their mean
    if {abs($measured - $offset) > $skew_limit / 2.0} {
      lappend failures [format "%s is %.1f ps from its listed offset" $pin [expr {$measured - $offset}]]
    }
  }
}
foreach row $offsets {
  if {![dict exists $matched [lindex $row 3]]} {
    lappend failures "offset on line [lindex $row 3] ([lindex $row 0]) matches no sink"
  }
}

# a pin whose net a tie cell drives
proc tied {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# in shift mode the scan clock reaches every scan flop
# An unused spare flop has its clock pin tied, so no clock reaches it and it is left out.
if {[info exists ::env(CHECK_SCAN_CLOCK)] && $::env(CHECK_SCAN_CLOCK) ne ""} {
  set scan_clock $::env(CHECK_SCAN_CLOCK)
  set flops {}
  set unused_spares 0
  foreach flop [get_cells -hierarchical * -filter "ref_name =~ SDFH*"] {
    set pin [get_pins -quiet [get_full_name $flop]/CLK]
    if {[string match spare_* [get_full_name $flop]] && $pin ne "" && [tied $pin]} {
      incr unused_spares
    } else {
      lappend flops $flop
    }
  }
  say "$unused_spares unused spare flops left out (spare_*, clock pin tied)"
  set missing {}
  foreach flop $flops {
    set pin [get_pins -quiet [get_full_name $flop]/CLK]
    if {$pin eq "" || [lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $scan_clock] < 0} {
      lappend missing [get_full_name $flop]
    }
  }
  say "$scan_clock reaches [expr {[llength $flops] - [llength $missing]}] of [llength $flops] scan flops"
  if {![llength $flops]} {
    lappend failures "no scan flop"
  } elseif {[llength $missing]} {
    lappend failures "$scan_clock misses [llength $missing] scan flops, first [lindex $missing 0]"
  }
}

if {[llength $failures]} {
  say "$mode $corner: FAIL [join $failures {; }]"
  exit 1
}
say "$mode $corner: PASS"
exit 0
