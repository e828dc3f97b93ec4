# Release 1.2.1 (committed decay shift in TRAP): patched sources, model check and synthesis
#
# The copy in build/trap_readback/src takes release 1.1's patches first and then its own, and it is
# synthesized with release 1.0's script and settings.

TRAP_READBACK_DIR       := build/trap_readback
TRAP_READBACK_SRC       := $(TRAP_READBACK_DIR)/src
TRAP_READBACK_SYNTH_DIR := $(TRAP_READBACK_DIR)/synth
readback_patches        := $(trap_patches) $(sort $(wildcard eco/trap_readback_*.patch))
readback_shift_patches  := eco/shift_assertions_trap_readback_rtl.patch $(shift_bench_patch)
readback_design_files    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/trap_readback_design.json"))["files"]))')

.PHONY: trap-readback-sources trap-readback-synth trap-readback-model-check

$(TRAP_READBACK_DIR)/sources.sha256: FORCE
	$(call refresh_stamp,$(readback_patches) $(readback_shift_patches) $(shell find $(trap_copied) -type f | sort) eco/trap_readback_design.json,$(trap_copied))

# Release 1.1's patches go first, in their own order, so that release 1.2.1's apply to its copy. The
# shift mode's assertion mend and the bench's scan shift run come last.
$(TRAP_READBACK_SRC)/done: $(TRAP_READBACK_DIR)/sources.sha256
	@rm -rf $(TRAP_READBACK_SRC) && mkdir -p $(TRAP_READBACK_SRC)
	@cp -r $(trap_copied) $(TRAP_READBACK_SRC)/
	@for file in $(readback_patches) $(readback_shift_patches); do \
	  patch -s -p1 -d $(TRAP_READBACK_SRC) --no-backup-if-mismatch < $$file || { echo "trap-readback: $$file does not apply"; exit 1; }; \
	  echo "trap-readback: applied $$file"; \
	done
	@touch $@

trap-readback-sources: $(TRAP_READBACK_SRC)/done

# Model selftest and the committed vectors against the patched model
trap-readback-model-check: trap-readback-sources
	$(PYTHON) $(TRAP_READBACK_SRC)/model/raffia_dpd_model.py --selftest
	$(PYTHON) $(TRAP_READBACK_SRC)/model/make_vectors.py --check tests/cases/vectors
	! $(PYTHON) $(TRAP_READBACK_SRC)/model/make_vectors.py --check tests/cases/vectors_mismatch > /dev/null

# The patched copy's synthesis, which keeps its own stamp of inputs and settings
trap-readback-synth: $(TRAP_READBACK_SRC)/done
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(TRAP_READBACK_SYNTH_DIR) design_files="$(readback_design_files)"
