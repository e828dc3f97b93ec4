# Worst setup and hold slack at every data port, of the flat block or of its Liberty model

set check timing_models
source [file join [file dirname [info script]] load_design.tcl]

set kind [setting CHECK_KIND]
set label "$kind [setting CHECK_MODE] [setting CHECK_CORNER]"

if {[catch {
  foreach lef [setting CHECK_LEFS] {
    read_lef $lef
  }
  foreach library [setting CHECK_LIBS] {
    read_liberty $library
  }
  read_verilog [setting CHECK_DESIGN]
  link_design [setting CHECK_TOP]
  if {$kind ne "model"} {
    read_spef [setting CHECK_SPEF]
  }

  # sign-off's own constraints count from the tree, the standalone ones need nothing set
  if {$kind eq "reference"} {
    set ::clock_tree_built 1
  }
  # the check reads the warnings between these lines
  puts "timing_models: reading constraints"
  foreach sdc [setting CHECK_SDC] {
    read_sdc $sdc
  }
  puts "timing_models: constraints read"
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
} error]} {
  cannot_run $error
}

# clock sources are the reference of the ports, not data ports
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    dict set sources [get_full_name $pin] [get_name $clock]
  }
}

proc worst {port delay} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  }
  set slack ""
  foreach path $paths {
    set value [expr {[get_property $path slack] * [picoseconds]}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format "%.3f" $slack]}]
}

set handle [open [setting CHECK_DUMP] w]
set timed 0
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $sources $name]} {
    puts $handle "$name clock [dict get $sources $name]"
    continue
  }
  incr ports
  set setup [worst $port max]
  set hold [worst $port min]
  if {$setup ne "none" || $hold ne "none"} {
    incr timed
  }
  puts $handle "$name [get_property $port direction] $setup $hold"
}
close $handle

say "$label: PASS $ports data ports, $timed of them timed"
exit 0
