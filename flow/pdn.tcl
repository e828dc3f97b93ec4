# Power grid from the M1 and M2 rails up to the M9 supply pins

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps cross the strip from the south edge to the north edge and are
# the block's supply pins, so that the abutted neighbours can share them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 4.0 -extend_to_boundary

# Core grid vias
# Default via arrays between M6 and M7 stand 34 nm apart where the rules
# want 45, and those between M8 and M9 break the GDS wire rules, so both
# get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Gain table macros
# Their supply pins are horizontal M4 bars across the whole macro, so M5
# straps over each macro reach every one of them.
define_pdn_grid -name tables -macro -cells {fakeregfile_64x64} -orient {R0 MX} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
