# Design, one corner's libraries, one mode's constraints and the parasitics

proc cannot_run {message} {
  puts "CANNOT RUN: $message"
  exit 2
}

proc say {text} {
  puts "$::check $text"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
  return $::env($name)
}

proc load_design {} {
  set design [setting CHECK_DESIGN]
  foreach path [concat $design [setting CHECK_LIBS] [setting CHECK_SDC] [setting CHECK_SPEF]] {
    if {![file readable $path]} {
      cannot_run "cannot read $path"
    }
  }

  if {[file extension $design] ne ".odb"} {
    foreach lef [setting CHECK_LEFS] {
      read_lef $lef
    }
  }
  foreach lib [setting CHECK_LIBS] {
    read_liberty $lib
  }
  switch -- [file extension $design] {
    .odb { read_db $design }
    .def { read_def $design }
    .v {
      read_verilog $design
      link_design [setting CHECK_TOP]
    }
    default { cannot_run "$design is not an .odb, .def or .v file" }
  }
}

# parasitics, then the mode's constraints with sign-off's session variables set
proc read_constraints {} {
  read_spef [setting CHECK_SPEF]
  foreach {name value} [list SIGNOFF_MODE [setting CHECK_MODE] SIGNOFF_CORNER [setting CHECK_CORNER] \
                           SIGNOFF_ROLE [setting CHECK_ROLE]] {
    set ::env($name) $value
    set ::$name $value
  }
  # the final database has its tree, so port budgets count from the mean clock arrival
  set ::clock_tree_built 1
  foreach sdc [setting CHECK_SDC] {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  # a full timing update before any pin property is read; lazy updates crashed the timer
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# the timer's time unit in picoseconds
proc picoseconds {} {
  return [expr {[sta::unit_scale time] / 1e-12}]
}
