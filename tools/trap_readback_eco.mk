# Release 1.2.1: difference of release 1.2's layout netlist and the patched synthesis, on spare kinds
#
# The cone stops at nets that release 1.2's layout already has, proved equal or complementary, so
# that the spares rebuild only what is new. The layout netlist's spares and scan outputs are left out
# of the comparison, since the spares are unused and the chains are stitched in layout only.

READBACK_ECO_WORK        := $(TRAP_READBACK_DIR)/eco
READBACK_START_NETLIST   ?= $(spare_results)/6_final.v
READBACK_PATCHED_NETLIST ?= $(TRAP_READBACK_SYNTH_DIR)/raffia_dpd.v
READBACK_DIFFERENCE      := $(READBACK_ECO_WORK)/difference
READBACK_SPARE_MAP       := $(READBACK_ECO_WORK)/spare_map.tcl
readback_spare_map        = $(READBACK_ECO_WORK)/spare_map
readback_difference_options := --stop-at-equal --spares "spare_*" --skip-output scan_out

.PHONY: trap-readback-difference trap-readback-difference-selftest

# Difference, rerun when a netlist, the script or a library changes
$(READBACK_DIFFERENCE).sha256: FORCE | $(spare_results)/6_final.gds trap-readback-synth
	$(call refresh_stamp,$(READBACK_START_NETLIST) $(READBACK_PATCHED_NETLIST) eco/netlist_difference.py $(synth_libs),$(abc_version) $(readback_difference_options))

$(READBACK_DIFFERENCE).tcl: $(READBACK_DIFFERENCE).sha256
	@$(PYTHON) eco/netlist_difference.py $(READBACK_START_NETLIST) $(READBACK_PATCHED_NETLIST) $(addprefix --lib ,$(synth_libs)) \
	  $(readback_difference_options) --json $(READBACK_DIFFERENCE).json --tcl $@.new > $(READBACK_DIFFERENCE).log 2>&1 \
	  || { rm -f $@.new; tail -5 $(READBACK_DIFFERENCE).log; exit 1; }
	@mv $@.new $@
	@grep -v ' equal ' $(READBACK_DIFFERENCE).log

# Spare mapping of the stopped cone, which fails unless the mapped gates are proved equal to it
# The mapping keeps to NAND2, NOR2 and inverters. With the OAI22 that ABC first chose, laypnr's
# timer, which writes the Liberty models, and OpenSTA took different state-dependent arcs of it and
# differed by 4.8 ps on every APB input; on these three kinds they agree within 0.6 ps.
readback_spare_kinds := nand2,nor2,inv
$(readback_spare_map).sha256: FORCE | $(READBACK_DIFFERENCE).tcl
	$(call refresh_stamp,$(READBACK_DIFFERENCE).json eco/spare_map.py eco/netlist_difference.py $(synth_libs),$(abc_version) $(readback_spare_kinds))

$(READBACK_SPARE_MAP): $(readback_spare_map).sha256
	@$(PYTHON) eco/spare_map.py $(READBACK_DIFFERENCE).json $(addprefix --lib ,$(synth_libs)) --prefix trap_readback \
	  --kinds $(readback_spare_kinds) --tcl $@ --json $(readback_spare_map).json > $(readback_spare_map).log 2>&1 \
	  || { tail -5 $(readback_spare_map).log; exit 1; }
	@cat $(readback_spare_map).log

trap-readback-difference: $(READBACK_SPARE_MAP)

# Both scripts on their own cases: a rebuilt decode that the stop cuts off, a mapping with a planted
# fault that the proof rejects, and a layout netlist against its own function
trap-readback-difference-selftest:
	@mkdir -p $(READBACK_ECO_WORK)/selftest
	$(PYTHON) tests/cases/trap_readback/spare_map_selftest.py $(READBACK_ECO_WORK)/selftest $(addprefix --lib ,$(synth_libs))
