# Clock tree, routing and stream of each level

GDS_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_CELLS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_256x256 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: slice-route slice-gds top-gds

$(eval $(call stage_rules,pcl_slice,cts,$(BUILD)/pcl_slice/place.odb,flow/clock.tcl))
$(eval $(call stage_rules,pcl_slice,global_route,$(BUILD)/pcl_slice/cts.odb))

# detailed route, then the hold repair on the routed database
$(eval $(call route_rules,pcl_slice,detail_route,$(BUILD)/pcl_slice/global_route.odb,$(BUILD)/pcl_slice/route.odb))
$(eval $(call route_rules,pcl_slice,eco,$(BUILD)/pcl_slice/route.odb flow/parasitics.tcl flow/clock.tcl flow/eco_clock.tcl,$(BUILD)/pcl_slice/eco.odb))
# then the setup repair by threshold flavour (flavour_rules in mk/flow.mk)
$(eval $(call flavour_rules,pcl_slice,$(BUILD)/pcl_slice/eco.odb))

slice-route: $(BUILD)/pcl_slice/final.odb

# Stream a level's final DEF with the cells' GDS. The kit's SRAMs have no layout, so their cells stay
# empty, as in any block that uses them; the stream names them in its log. $(1) level, $(2) more LEF,
# $(3) more GDS
define gds_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(2) $(3)
	@echo "stream of $(1)"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(GDS_TECH) --output $(BUILD)/$(1)/klayout.lyt \
	  --lef-files $(abspath $(GDS_LEFS) $(2)) --reference-dir $(abspath $(BUILD)/$(1)) > $(BUILD)/$(1)/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz -rd design_name=$(1) -rd in_def=$(abspath $(BUILD)/$(1)/final.def) \
	  -rd in_files="$(abspath $(GDS_CELLS) $(3))" -rd seal_file="" -rd out_file=$(abspath $(BUILD)/$(1)/final.gds) \
	  -rd tech_file=$(abspath $(BUILD)/$(1)/klayout.lyt) -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  >> $(BUILD)/$(1)/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/gds.log; exit 1; }
	@grep -c 'ignored. Matches GDS_ALLOW_EMPTY' $(BUILD)/$(1)/gds.log | sed 's/^/empty SRAM cells: /'
endef
$(eval $(call gds_rules,pcl_slice,,))

slice-gds: $(BUILD)/pcl_slice/final.gds
$(eval $(call gds_rules,sortie_pcl,$(FINAL_VIEWS_DIR)/pcl_slice.lef,$(BUILD)/pcl_slice/final.gds))

top-gds: $(BUILD)/sortie_pcl/final.gds
