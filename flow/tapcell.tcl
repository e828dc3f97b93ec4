# Taps and end caps, rows cut around the macros

# Every cell must lie within 30 um of a tap along both wells. The end caps
# at the row ends and beside the macros are tap cells too.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    incr taps
  }
}
puts "Taps: $taps cells of $::env(TAP_CELL_NAME)"
