include $(dir $(DESIGN_CONFIG))floorplan_good_config.mk

export DPD_CHECK_ASPECT      = 3.6
export DPD_CHECK_UTILIZATION = 55 68
export DPD_CHECK_BAND_EDGES  = 0 macros 95 100
export DPD_CHECK_BAND_LIMIT  = 68
export DPD_CHECK_HALOS       = occupied
