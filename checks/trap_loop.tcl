# The trap-state register's path to itself: one cycle, no exception, positive slack

set check trap_loop
source [file join [file dirname [info script]] load_design.tcl]

# record each exception as the constraints give it
set exceptions {}
foreach command {set_multicycle_path set_false_path set_max_delay} {
  rename ::$command ::original_$command
  # eval of a flat list, because the timer parses its caller's command text to name the SDC line
  proc ::$command {args} [format {
    lappend ::exceptions [list %1$s $args]
    eval [linsert $args 0 ::original_%1$s]
  } $command]
}

if {[catch {load_design; read_constraints} error]} {
  cannot_run $error
}

set unit [picoseconds]
set pattern [setting CHECK_REGISTERS]
set registers {}
foreach cell [all_registers -cells] {
  if {[string match $pattern [get_full_name $cell]]} {
    lappend registers $cell
  }
}
if {![llength $registers]} {
  cannot_run "no register matches $pattern"
}
set names [lmap cell $registers {get_full_name $cell}]
set clock_names {}
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    foreach clock [get_property $pin clocks] {
      lappend clock_names [get_name $clock]
    }
  }
}
set clock_names [lsort -unique $clock_names]
if {[llength $clock_names] != 1} {
  cannot_run "the registers are clocked by {$clock_names}, not by one clock"
}
set clock [get_clocks $clock_names]
set period [expr {[get_property $clock period] * $unit}]

# pins on the loop, for exceptions given -through
set outputs {}
set inputs {}
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {![get_property $pin is_register_clock]} {
      lappend inputs $pin
    }
  }
}
set loop {}
foreach pin [get_fanout -flat -from $outputs] {
  dict set loop [get_full_name $pin] 1
}
set on_loop {}
foreach pin [get_fanin -flat -to $inputs] {
  if {[dict exists $loop [get_full_name $pin]]} {
    dict set on_loop [get_full_name $pin] 1
  }
}

# the timer's object handles end in their type
proc kind {item} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
    return $type
  }
  return ""
}

proc resolve {object} {
  if {[kind $object] ne ""} {
    return [list $object]
  }
  foreach query {get_clocks get_cells get_pins get_nets get_ports} {
    set found [$query -quiet $object]
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}

# an object names the loop if it is the loop's clock, a register of it, or a pin or net on it
proc on_loop {objects ends} {
  foreach item $objects {
    foreach object [resolve $item] {
      set kind [kind $object]
      set name [expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]}]
      if {$kind eq "Clock" && $name eq [get_name $::clock]} {
        return 1
      }
      if {$kind eq "Instance" && [lsearch -exact $::names $name] >= 0} {
        return 1
      }
      if {$kind eq "Pin" && ([dict exists $::on_loop $name] || [lsearch -exact $::names [file dirname $name]] >= 0)} {
        return 1
      }
      if {$kind eq "Net" && !$ends} {
        foreach pin [get_pins -quiet -of_objects $object] {
          if {[dict exists $::on_loop [get_full_name $pin]]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# names in place of the timer's object handles
proc describe {arguments} {
  set words {}
  foreach argument $arguments {
    set names {}
    foreach item $argument {
      set kind [kind $item]
      if {$kind eq ""} {
        lappend names $item
      } elseif {$kind eq "Clock"} {
        lappend names [get_name $item]
      } else {
        lappend names [get_full_name $item]
      }
    }
    if {[llength $names] > 3} {
      set names [concat [lrange $names 0 2] "and [expr {[llength $names] - 3}] more"]
    }
    lappend words [join $names " "]
  }
  return [join $words " "]
}

set covering {}
foreach exception $exceptions {
  lassign $exception command arguments
  set from {}
  set to {}
  set throughs {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    switch -- $argument {
      -from - -rise_from - -fall_from { lappend from {*}[lindex $arguments [incr index]] }
      -to - -rise_to - -fall_to { lappend to {*}[lindex $arguments [incr index]] }
      -through - -rise_through - -fall_through { lappend throughs [lindex $arguments [incr index]] }
      -comment { incr index }
    }
  }
  set covers [expr {(![llength $from] || [on_loop $from 1]) && (![llength $to] || [on_loop $to 1])}]
  foreach through $throughs {
    if {![on_loop $through 0]} {
      set covers 0
    }
  }
  if {$covers} {
    lappend covering "$command [describe $arguments]"
  }
}

# each register's worst path from the loop, read from the timer's own report
set looped 0
set worst {}
set faults {}
set wrong_cycle {}
foreach cell $registers {
  set data [get_pins -quiet [get_full_name $cell]/D]
  if {$data eq ""} {
    continue
  }
  sta::redirect_string_begin
  report_checks -from $registers -to $data -path_delay max -format full -digits 3
  set text [sta::redirect_string_end]
  set edges [regexp -all -inline -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock \S+ \((?:rise|fall) edge\)} $text]
  if {![regexp -line {^\s*(-?[\d.]+)\s+slack} $text -> slack]} {
    continue
  }
  incr looped
  set slack [expr {$slack * $unit}]
  if {[llength $edges] != 4} {
    lappend wrong_cycle "[get_full_name $data] captured on no clock edge"
    continue
  }
  set cycle [expr {([lindex $edges 3] - [lindex $edges 1]) * $unit}]
  if {abs($cycle - $period) > 0.01} {
    lappend wrong_cycle [format "%s captured %.1f ps after launch" [get_full_name $data] $cycle]
  }
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name $data] $cycle]
  }
}

if {[llength $wrong_cycle]} {
  lappend faults [format "%d loop paths are not timed over one period of %.1f ps, first %s" \
                    [llength $wrong_cycle] $period [lindex $wrong_cycle 0]]
}
say [format "%d registers match %s, %d have a path from the loop, clock %s at %.1f ps" \
       [llength $registers] $pattern $looped [get_name $clock] $period]
foreach command $covering {
  say "exception on the loop: $command"
}
if {!$looped} {
  lappend faults "no path from the registers to themselves"
}
if {[llength $worst]} {
  lassign $worst slack endpoint cycle
  say [format "worst loop path ends at %s, captured %.1f ps after launch, slack %.1f ps" $endpoint $cycle $slack]
  if {$slack <= 0} {
    lappend faults [format "slack %.1f ps" $slack]
  }
}
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
if {[llength $covering]} {
  lappend faults "[llength $covering] exceptions cover the loop"
}
if {[llength $faults]} {
  say "$mode $corner: FAIL [join $faults {; }]"
  exit 1
}
say [format "%s %s: PASS slack %.1f ps in one cycle of %.1f ps" $mode $corner [lindex $worst 0] $period]
exit 0
