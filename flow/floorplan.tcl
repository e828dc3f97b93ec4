# Outline of the strip, sized from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization 0.52
set aspect 4.0
set margin 1.08
set row_height 0.27

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set design_area [expr {$cell_area + $macro_area}]
puts [format "Floorplan: synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Outline at the target utilization
# The die is 4:1 with the margin included, so the core height solves
# aspect * height^2 + (2 * aspect - 2) * margin * height = core area.
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  puts "Floorplan: outline is frozen at DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
  lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
  set core_width [expr {$core_right - $core_left}]
  set core_height [expr {$core_top - $core_bottom}]
} else {
  set core_target [expr {$design_area / $utilization}]
  set linear [expr {(2.0 * $aspect - 2.0) * $margin}]
  set height [expr {(sqrt($linear * $linear + 4.0 * $aspect * $core_target) - $linear) / (2.0 * $aspect)}]
  set rows [expr {int(ceil($height / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2.0 * $margin}]
  set die_width [expr {$aspect * $die_height}]
  set core_width [expr {$die_width - 2.0 * $margin}]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  puts "Floorplan: $rows rows, DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
}

set core_area [expr {$core_width * $core_height}]
puts [format "Floorplan: core %.3f x %.3f um = %.1f um2, utilization %.1f%% (cells and macros over the core)" \
  $core_width $core_height $core_area [expr {100.0 * $design_area / $core_area}]]
