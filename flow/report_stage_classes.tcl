# Worst setup slack of each class of pipeline stage, by capture pin, at the slow corner (in ps)

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(RESULTS_DIR)/$stage.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}

# Classes by capture pin, first match wins
set classes {
  {scan shift (scan inputs)}                 {*/SI scan_out*}
  {trap loop (E3 to E4)}                     {*u_trap_state.trap_state*}
  {trap level pipeline}                      {*trap_level_e*}
  {magnitude (E0 to E2)}                     {*u_magnitude.*}
  {index history}                            {*u_index_history.*}
  {index select (to E7)}                     {*address_e7* *fraction_e7*}
  {macro address (E7 to E8)}                 {*/raddr_in* */ren_in* *fraction_e8*}
  {macro read (E8 to E9)}                    {*word_e9* *fraction_e9*}
  {fraction times slope (E9 to E10)}         {*step_*_e10*}
  {add, sample select and wire (E10 to E11)} {*gain_*_e11* *sample_*_e11* *u_sample_history.*}
  {multiply, first stage (E11 to E12)}       {*_sum_e12* *_carry_e12*}
  {multiply, second stage (E12 to E13)}      {*product_*_e13*}
  {branch sum (E13 to E14)}                  {*sum_*_e14*}
  {round and saturate (E14 to E15)}          {*sample_*_e15*}
  {output stage (E15 to E16)}                {*_e16*}
  {input ports (to E0)}                      {*sample_e0* *valid_e0*}
  {output ports}                             {dac_*}
  {APB and configuration}                    {*u_apb_regs.* *u_config_sync.* apb_* *u_config_pipeline.*}
}

set worst [dict create]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set endpoint [string map {\\ ""} $endpoint]
  set slack [get_property $path slack]
  set class other
  foreach {name patterns} $classes {
    foreach pattern $patterns {
      if {[string match $pattern $endpoint]} {
        set class $name
        break
      }
    }
    if {$class ne "other"} {
      break
    }
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
  }
}

set report [open $::env(REPORTS_DIR)/${stage}_stage_classes.txt w]
puts $report "Worst setup slack by stage class at SS, $stage, $parasitics, [llength $paths] endpoints"
foreach {name patterns} [concat $classes {other {}}] {
  if {![dict exists $worst $name]} {
    continue
  }
  lassign [dict get $worst $name] slack from to
  puts $report [format "  %-42s %8.1f ps  %s -> %s" $name $slack $from $to]
}
# The loop itself, from the trap-state registers back to them
set loop_registers {}
foreach cell [all_registers -cells] {
  if {[string match *u_trap_state.trap_state* [get_full_name $cell]]} {
    lappend loop_registers $cell
  }
}
set loop_path [lindex [find_timing_paths -path_delay max -corner slow -from $loop_registers -to $loop_registers] 0]
if {$loop_path ne ""} {
  puts $report [format "  %-42s %8.1f ps  %s -> %s" "trap loop, T to T" [get_property $loop_path slack] \
    [get_full_name [get_property $loop_path startpoint]] [get_full_name [get_property $loop_path endpoint]]]
}
close $report
puts "stage classes: $::env(REPORTS_DIR)/${stage}_stage_classes.txt"
