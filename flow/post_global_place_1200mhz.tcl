# 1.2 GHz grade after global placement: unit regions released, then SLVT by pipeline stage
# The swap follows the placer's own repairs, which would otherwise trade the stage's SLVT cells back.

source $::env(DPD_LAYOUT_DIR)/regions_release.tcl
source $::env(DPD_LAYOUT_DIR)/vt_stages.tcl
