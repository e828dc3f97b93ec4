# The ECO round on the closed layout: laypnr must run it through and change nothing
# Kept apart from tools/eco.mk, which is an input of the ECO round itself.

.PHONY: eco-closed

eco-closed: eco
	$(call eco_round,eco_closed,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef)
	@$(PYTHON) checks/eco_unchanged.py --no-change $(call eco_folder,reports,eco_closed)/6_eco_summary.txt \
	  $(ECO_RESULTS) $(call eco_folder,results,eco_closed)
