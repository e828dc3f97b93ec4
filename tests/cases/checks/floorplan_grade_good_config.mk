include $(dir $(DESIGN_CONFIG))floorplan_good_config.mk
