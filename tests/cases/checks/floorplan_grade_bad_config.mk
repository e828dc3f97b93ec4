include $(dir $(DESIGN_CONFIG))floorplan_bad_config.mk
