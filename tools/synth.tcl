# Synthesis of raffia_dpd at the slow corner

set out_dir ""
set sdc_file ""
set threads 4
set libraries {}
set lefs {}
set parameters {}
set kept_modules {}
set sources {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
        -out     { set out_dir [lindex $argv [incr index]] }
        -sdc     { set sdc_file [lindex $argv [incr index]] }
        -threads { set threads [lindex $argv [incr index]] }
        -lib     { lappend libraries [lindex $argv [incr index]] }
        -lef     { lappend lefs [lindex $argv [incr index]] }
        -param   { lappend parameters [lindex $argv [incr index]] }
        -keep    { lappend kept_modules [lindex $argv [incr index]] }
        default  { lappend sources $word }
    }
}
if {$out_dir eq "" || $sdc_file eq "" || ![llength $libraries] || ![llength $sources]} {
    error "synth.tcl needs -out, -sdc, -lib and sources"
}
file mkdir $out_dir
set_thread_count $threads

# Libraries, standard cells first for their units, the macro last
read_liberty $libraries
read_lef $lefs

# Cells the platform bars to ease congestion, and the scan flops and clock gates that only layout
# and the RTL wrappers place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Every flop must have a scan twin with the same output. SDFH has QN only, so only DFFHQN may be
# used. The rest are negative-edge, asynchronous set and reset, and latch cells.
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Registers as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set read_options [list -top raffia_dpd]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options $sources

# Modules kept apart only for a breakdown of cells by unit
if {[llength $kept_modules]} {
    set_keep_hierarchy $kept_modules
}

read_sdc -read_dir /opt/signoff $sdc_file

# Clock roots and clock gates are kit cells placed by the RTL, and layout builds the trees behind them
set_dont_touch [get_cells -hierarchical {*u_icg u_clk_dpd_mux.* u_pclk_mux.*}]

# Paths between registers are built 15% longer than the sign-off derate says, as room for the wires
# and repairs of layout
set_layout_estimate -figures {derate 0.15}

synthesize -stages [file join $out_dir stages]

write_netlist [file join $out_dir raffia_dpd.v]

# The SDC as used, with its sourced parts written in, since layout reads it from another folder
proc sdc_lines {path} {
    set lines {}
    set channel [open $path]
    foreach line [split [read -nonewline $channel] \n] {
        if {[regexp {^source \[file join \$constraints_dir (\S+)\]$} $line -> part]} {
            lappend lines "# from $part" {*}[sdc_lines [file join [file dirname $path] $part]]
        } else {
            lappend lines $line
        }
    }
    close $channel
    return $lines
}

set channel [open [file join $out_dir raffia_dpd.sdc] w]
puts $channel [join [sdc_lines $sdc_file] \n]
close $channel

# Reports
report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cell_usage.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_checks -path_count 20 > [file join $out_dir worst_paths.txt]
report_self_check > [file join $out_dir self_check.txt]

# Cell counts
set kinds {total 0 logic 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0}
set threshold {}
set units {}
set unit_area {}
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    set area [expr {$area + $cell_area}]
    if {[string match fake* $master]} {
        set macro_area [expr {$macro_area + $cell_area}]
    }
    dict incr kinds total
    switch -glob -- $master {
        BUF*  { dict incr kinds buffers }
        INV*  { dict incr kinds inverters }
        TIE*  { dict incr kinds ties }
        DFF*  { dict incr kinds flops }
        SDF*  { dict incr kinds flops }
        ICG*  { dict incr kinds clock_gates }
        fake* { dict incr kinds macros }
    }
    if {![string match BUF* $master] && ![string match TIE* $master]} {
        dict incr kinds logic
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr threshold $flavour
    }

    # Kept instance, with branches and lanes added up
    set name [get_full_name $cell]
    set unit "(not kept)"
    if {[string first / $name] >= 0} {
        set unit [regsub -all {\[\d+\]} [lindex [split $name /] 0] ""]
    }
    dict incr units $unit
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $cell_area}]
}

set report [open [file join $out_dir cells.txt] w]
puts $report [format "%-24s %8s" "cells" "count"]
dict for {kind count} $kinds {
    puts $report [format "%-24s %8d" $kind $count]
}
puts $report [format "%-24s %8.1f" "area (um2)" $area]
puts $report [format "%-24s %8.1f" "  of standard cells" [expr {$area - $macro_area}]]
puts $report [format "%-24s %8.1f" "  of macros" $macro_area]
puts $report ""
set standard [expr {[dict get $kinds total] - [dict get $kinds macros]}]
puts $report [format "%-24s %8s %7s" "threshold" "count" "share"]
foreach flavour {L R SL} label {LVT RVT SLVT} {
    dict incr threshold $flavour 0
    set count [dict get $threshold $flavour]
    puts $report [format "%-24s %8d %6.1f%%" $label $count [expr {100.0 * $count / max(1, $standard)}]]
}
if {[llength $kept_modules]} {
    puts $report ""
    puts $report [format "%-56s %8s %10s" "unit" "count" "area"]
    foreach unit [lsort [dict keys $units]] {
        puts $report [format "%-56s %8d %10.1f" $unit [dict get $units $unit] [dict get $unit_area $unit]]
    }
}
close $report

# Worst setup slack at each pipeline stage, by the E number in the register names
set stages {}
set endpoints [all_registers -data_pins]
foreach macro [get_cells * -filter "is_macro == true"] {
    lappend endpoints {*}[get_pins -of_objects $macro -filter "direction == input"]
}
foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack >= 1e29} {
        continue
    }
    set name [get_full_name $pin]
    if {![regexp {_e(\d+)[\[_.]} $name -> stage]} {
        set stage [expr {[string match *u_macro* $name] ? "macro" : [lindex [split $name .] 0]}]
    }
    if {![dict exists $stages $stage] || $slack < [lindex [dict get $stages $stage] 0]} {
        dict set stages $stage [list $slack $name]
    }
}

set report [open [file join $out_dir stage_slack.txt] w]
puts $report [format "%-20s %10s  %s" "stage" "slack (ps)" "worst endpoint"]
foreach stage [lsort -dictionary [dict keys $stages]] {
    lassign [dict get $stages $stage] slack name
    puts $report [format "%-20s %10.1f  %s" $stage $slack $name]
}
close $report
