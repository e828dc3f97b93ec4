# Release 1.1 (programmable trap decay): patched sources and their synthesis
#
# Release 1.0's RTL, bench and model stay as they are. The patches under eco/ are applied to a
# copy in build/trap_decay/src, and the copy is synthesized with release 1.0's script and settings.

TRAP_DIR         := build/trap_decay
TRAP_SRC         := $(TRAP_DIR)/src
TRAP_SYNTH_DIR   := $(TRAP_DIR)/synth
trap_patches     := $(sort $(wildcard eco/trap_decay_*.patch))
trap_shift_patches := eco/shift_assertions_trap_decay_rtl.patch $(shift_bench_patch)
trap_copied      := rtl tb model sim
trap_design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: trap-decay-sources trap-decay-synth

$(TRAP_DIR)/sources.sha256: FORCE
	$(call refresh_stamp,$(trap_patches) $(trap_shift_patches) $(shell find $(trap_copied) -type f | sort) eco/design.json,$(trap_copied))

# The copy is made anew and each patch applied in name order, then the shift mode's assertion mend and
# the bench's scan shift run; a patch that does not apply stops the build.
$(TRAP_SRC)/done: $(TRAP_DIR)/sources.sha256
	@rm -rf $(TRAP_SRC) && mkdir -p $(TRAP_SRC)
	@cp -r $(trap_copied) $(TRAP_SRC)/
	@for file in $(trap_patches) $(trap_shift_patches); do \
	  patch -s -p1 -d $(TRAP_SRC) --no-backup-if-mismatch < $$file || { echo "trap-decay: $$file does not apply"; exit 1; }; \
	  echo "trap-decay: applied $$file"; \
	done
	@touch $@

trap-decay-sources: $(TRAP_SRC)/done

# The patched copy's synthesis, which keeps its own stamp of inputs and settings
trap-decay-synth: $(TRAP_SRC)/done
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(TRAP_SYNTH_DIR) design_files="$(trap_design_files)"
