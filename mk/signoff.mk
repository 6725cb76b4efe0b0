# Sign-off of every level, the project's own checks, and the hand-off views

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF := $(HANDOFF_DIR)/sortie_pcl.gds $(HANDOFF_DIR)/sortie_pcl.lef $(HANDOFF_DIR)/sortie_pcl_slow.lib \
  $(HANDOFF_DIR)/sortie_pcl_slow_early.lib $(HANDOFF_DIR)/sortie_pcl_fast.lib $(HANDOFF_DIR)/sortie_pcl_fast_early.lib \
  $(HANDOFF_DIR)/sortie_pcl.v $(HANDOFF_DIR)/sortie_pcl.spef $(HANDOFF_DIR)/pcl_slice.spef $(HANDOFF_DIR)/sortie_pcl.sdc

.PHONY: signoff handoff signoff-slice signoff-top

# one session for each hand-off view: $(1) level, $(2) view, $(3) files, which one session writes
# together (a grouped target, so that make -j runs it once)
define handoff_rules
$(3) $(if $(word 2,$(3)),&:,:) $(BUILD)/$(1)/final.odb $(FINAL_SLICE_VIEWS) flow/handoff.tcl flow/timing_model.tcl flow/early_model.tcl flow/setup.tcl
	@mkdir -p $(HANDOFF_DIR)
	@echo "hand-off $(2) of $(1)"
	@LEVEL=$(1) VIEW=$(2) HANDOFF_DIR=$(HANDOFF_DIR) VIEWS_DIR=$(FINAL_VIEWS_DIR) THREADS=$$(THREADS) \
	  $$(STAGE_TIME) $(TOP_OPENROAD) flow/handoff.tcl > $(HANDOFF_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$(1)_$(2).log; exit 1; }
endef
$(eval $(call handoff_rules,sortie_pcl,abstract,$(HANDOFF_DIR)/sortie_pcl.lef $(HANDOFF_DIR)/sortie_pcl.v))
$(eval $(call handoff_rules,sortie_pcl,slow,$(HANDOFF_DIR)/sortie_pcl_slow.lib $(HANDOFF_DIR)/sortie_pcl_slow_early.lib))
$(eval $(call handoff_rules,sortie_pcl,fast,$(HANDOFF_DIR)/sortie_pcl_fast.lib $(HANDOFF_DIR)/sortie_pcl_fast_early.lib))
$(eval $(call handoff_rules,sortie_pcl,constraints,$(HANDOFF_DIR)/sortie_pcl.sdc))
$(eval $(call handoff_rules,sortie_pcl,parasitics,$(HANDOFF_DIR)/sortie_pcl.spef))
$(eval $(call handoff_rules,pcl_slice,parasitics,$(HANDOFF_DIR)/pcl_slice.spef))

$(HANDOFF_DIR)/sortie_pcl.gds: $(BUILD)/sortie_pcl/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff: $(HANDOFF)
	@ls -l $(HANDOFF)

# The sign-off command at each level. signoff-slice and signoff-top build their level first;
# signoff-slice-run and signoff-top-run take the databases as they are, so that scripts/make_signoff.sh
# can run one beside a build of the other without two makes judging the same stamps.
SLICE_SIGNOFF_JOBS ?= $(THREADS)
TOP_SIGNOFF_JOBS ?= $(THREADS)
.PHONY: signoff-slice-run signoff-top-run

signoff-slice: $(BUILD)/pcl_slice/final.odb $(BUILD)/pcl_slice/final.gds
	@$(MAKE) --no-print-directory signoff-slice-run

signoff-top: $(BUILD)/sortie_pcl/final.odb $(BUILD)/sortie_pcl/final.gds
	@$(MAKE) --no-print-directory signoff-top-run

signoff-slice-run:
	@test -s $(BUILD)/pcl_slice/final.odb && test -s $(BUILD)/pcl_slice/final.gds
	/usr/bin/time -a -o $(BUILD)/stage_times.txt -f "%e s %M kB signoff pcl_slice" \
	  signoff run signoff/pcl_slice.toml -j $(SLICE_SIGNOFF_JOBS) > $(BUILD)/signoff_pcl_slice.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/signoff_pcl_slice.log; exit $$status

signoff-top-run:
	@test -s $(BUILD)/sortie_pcl/final.odb && test -s $(BUILD)/sortie_pcl/final.gds
	/usr/bin/time -a -o $(BUILD)/stage_times.txt -f "%e s %M kB signoff sortie_pcl" \
	  signoff run signoff/sortie_pcl.toml -j $(TOP_SIGNOFF_JOBS) > $(BUILD)/signoff_sortie_pcl.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/signoff_sortie_pcl.log; exit $$status

# Everything from the RTL to both levels' sign-off, the hand-off views and the project's checks, with
# the levels' builds and sign-offs side by side (scripts/make_signoff.sh).
signoff:
	@BUILD=$(BUILD) scripts/make_signoff.sh
