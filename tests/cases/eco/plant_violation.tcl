# Deliberate timing violation in a copy of the routed block, for the ECO stage to mend

# Block as the flow times it
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(PLANT_START_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PLANT_START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(DPD_SDC_FILE)
set_propagated_clock [all_clocks]

proc worst_slack {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Cells between the start and end of a path
proc inner_cells {path} {
  set ends [list [get_full_name [get_property [get_property $path startpoint] instance]] \
    [get_full_name [get_property [get_property $path endpoint] instance]]]
  set cells {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property [get_property $point pin] instance]]
    if {$name ne "" && $name ni $ends && $name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

proc swap_flavour {name flavour} {
  set inst [[ord::get_db_block] findInst $name]
  set master_name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master_name "_ASAP7_75t_$flavour" new_name
  set master [[ord::get_db] findMaster $new_name]
  if {$new_name eq $master_name || $master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  puts "plant: $name $master_name to $new_name"
  return 1
}

puts "plant: before, setup at SS [worst_slack max slow], hold at FF [worst_slack min fast]"

# Slower cells on the latest paths
# Cells between the registers move to the slow RVT flavour here, and to the fast SLVT flavour on
# the earliest paths below. A flavour has the footprint and pins of the cell it replaces, so the
# wires and the extraction of the copy stay valid.
set swapped 0
set paths [find_timing_paths -path_delay max -corner slow -path_group clk_dpd -sort_by_slack \
  -group_path_count $::env(PLANT_SETUP_PATHS) -endpoint_path_count 1]
foreach path $paths {
  foreach name [inner_cells $path] {
    incr swapped [swap_flavour $name R]
  }
}

# Faster cells on the earliest paths that pass through logic
# Most of the earliest paths join two scan flops directly, so the search goes on past them.
set hold_paths 0
foreach path [find_timing_paths -path_delay min -corner fast -path_group clk_dpd -sort_by_slack \
    -group_path_count 200 -endpoint_path_count 1] {
  set cells [inner_cells $path]
  if {[llength $cells] == 0} {
    continue
  }
  foreach name $cells {
    incr swapped [swap_flavour $name SL]
  }
  if {[incr hold_paths] == $::env(PLANT_HOLD_PATHS)} {
    break
  }
}

puts "plant: after, setup at SS [worst_slack max slow], hold at FF [worst_slack min fast]"
puts "plant: $swapped cells swapped"
write_db $::env(PLANT_DB)
