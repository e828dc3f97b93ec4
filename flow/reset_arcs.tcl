# Setup arcs of the asynchronous reset pins, as the block bounds them, for the Liberty models
#
# Each reset pin is bounded by set_max_delay -ignore_clock_latency to the first stages of its
# synchronizers. A model written with propagated clocks counts its setup arcs from the clock pin,
# with the clock tree's latency taken off, so under the same bound the integrating level would read
# the reset wire up to the whole latency too short. This session measures, for each reset pin, data
# edge and input transition, the delay to each first stage plus that stage's setup time at the slew
# that the propagated tree gives its clock pin: the bound less the worst slack. flow/reset_arcs.py
# writes these values into the model of the same mode and corner.

foreach library $::env(MODEL_LIBS) {
  read_liberty $library
}
read_db $::env(MODEL_DB)
read_spef $::env(MODEL_SPEF)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# The reset pins and their bounds, as the constraints give them
set handle [open $::env(MODEL_SDC)]
set constraints [read $handle]
close $handle
set bounds {}
foreach line [split $constraints "\n"] {
  if {[regexp {^\s*set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{?([^\]\}]*)\}?\]\s*$} $line -> bound ports]} {
    foreach port $ports {
      dict set bounds $port $bound
    }
  }
}

if {[dict size $bounds] == 0} {
  error "reset_arcs: the constraints bound no port by set_max_delay -ignore_clock_latency"
}

# Input transitions in ps: those of the models' own tables, up to the largest that they index
set transitions {0 5 10 20 40 80 160 320}
set out [open $::env(MODEL_RESET_ARCS) w]
puts $out "# pin clock edge transition_ps arc_ps endpoint"
dict for {port bound} $bounds {
  foreach edge {rise fall} {
    foreach transition $transitions {
      set_input_transition -$edge $transition [get_ports $port]
      set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay max \
                   -group_path_count 1000 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        error "reset_arcs: no path from $port"
      }
      set worst {}
      foreach path $paths {
        set clock [get_name [get_property $path endpoint_clock]]
        set arc [expr {$bound - [get_property $path slack]}]
        if {![dict exists $worst $clock] || $arc > [lindex [dict get $worst $clock] 0]} {
          dict set worst $clock [list $arc [get_full_name [get_property $path endpoint]]]
        }
      }
      dict for {clock value} $worst {
        puts $out [format "%s %s %s %g %.3f %s" $port $clock $edge $transition {*}$value]
      }
    }
  }
  set_input_transition 0 [get_ports $port]
}
close $out
puts "reset_arcs: wrote $::env(MODEL_RESET_ARCS)"
