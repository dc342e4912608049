# ----------------------------------------------------------------------------
# stages.mk  Top clock tree, routing, finish and pictures
# ----------------------------------------------------------------------------

# From the clock tree on, the top reads the finished slice's abstract and
# one timing view a corner, in place of the placed abstract
TOP_CORNERS    := SS FF
TOP_VIEW_LEFS  := $(SLICE_VIEWS).lef
TOP_VIEW_LIBS  := $(foreach corner,$(TOP_CORNERS),$(SLICE_VIEWS)_$(corner).lib)
TOP_FINAL      := $(BUILD)/pow_top/final/pow_top

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# stage, previous output, output name, script
define top_view_stage
$(BUILD)/pow_top/$(1)/inputs.sha256: FORCE $(2) $(pow_top_SDC) $(TOP_VIEW_LEFS) $(TOP_VIEW_LIBS)
	$$(call stamp_recipe,$(FLOW_LIBRARY) $(FLOW_DIR)/pow_top/setup.tcl $(FLOW_DIR)/pow_top/$(4).tcl \
	  $(2) $(pow_top_SDC) $(TOP_VIEW_LEFS) $(TOP_VIEW_LIBS))

# Private, so that the placement stages behind it keep their own views
$(BUILD)/pow_top/$(1)/pow_top_$(3).odb: private pow_top_LEFS := $(TOP_VIEW_LEFS)
$(BUILD)/pow_top/$(1)/pow_top_$(3).odb: private pow_top_LIBS :=
$(BUILD)/pow_top/$(1)/pow_top_$(3).odb: $(BUILD)/pow_top/$(1)/inputs.sha256
	$$(call run_stage,pow_top,$(4),,SLICE_VIEWS=$(abspath $(SLICE_VIEWS)))

$(BUILD)/pow_top/$(1)/pow_top_$(3).def $(BUILD)/pow_top/$(1)/pow_top_$(3).v: $(BUILD)/pow_top/$(1)/pow_top_$(3).odb
	@test -s $$@

.PHONY: pow_top-$(1)
pow_top-$(1): $(BUILD)/pow_top/$(1)/pow_top_$(3).odb
endef

$(eval $(call top_view_stage,cts,$(BUILD)/pow_top/place/pow_top_placed.odb,cts,clock))
$(eval $(call top_view_stage,route,$(BUILD)/pow_top/cts/pow_top_cts.odb,routed,route))

# ----------------------------------------------------------------------------
# Hold ECO on the routed top
# ----------------------------------------------------------------------------

# The list comes from sign-off's slack tables (scripts/eco_hold_list.py)
TOP_ROUTED   := $(BUILD)/pow_top/route/pow_top_routed.odb
TOP_ECO      := $(BUILD)/pow_top/eco/pow_top_eco.odb
TOP_ECO_LIST := $(FLOW_DIR)/pow_top/eco_hold.tsv

$(BUILD)/pow_top/eco/inputs.sha256: FORCE $(TOP_ROUTED) $(TOP_ECO_LIST) $(pow_top_SDC) $(TOP_VIEW_LEFS) $(TOP_VIEW_LIBS)
	$(call stamp_recipe,$(FLOW_LIBRARY) $(FLOW_DIR)/pow_top/setup.tcl $(FLOW_DIR)/pow_top/eco.tcl \
	  $(TOP_ROUTED) $(TOP_ECO_LIST) $(pow_top_SDC) $(TOP_VIEW_LEFS) $(TOP_VIEW_LIBS))

$(TOP_ECO): private pow_top_LEFS := $(TOP_VIEW_LEFS)
$(TOP_ECO): private pow_top_LIBS :=
$(TOP_ECO): $(BUILD)/pow_top/eco/inputs.sha256
	$(call run_stage,pow_top,eco,,SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) ECO_LIST=$(abspath $(TOP_ECO_LIST)))

.PHONY: pow_top-eco
pow_top-eco: $(TOP_ECO)

# ----------------------------------------------------------------------------
# Finished top
# ----------------------------------------------------------------------------

$(BUILD)/pow_top/final/inputs.sha256: FORCE $(TOP_ECO) $(pow_top_SDC) $(TOP_VIEW_LEFS) $(TOP_VIEW_LIBS)
	$(call stamp_recipe,$(FLOW_LIBRARY) $(FLOW_DIR)/pow_top/setup.tcl $(FLOW_DIR)/finish.tcl \
	  $(TOP_ECO) $(pow_top_SDC) $(TOP_VIEW_LEFS) $(TOP_VIEW_LIBS))

$(TOP_FINAL).odb: private pow_top_LEFS := $(TOP_VIEW_LEFS)
$(TOP_FINAL).odb: private pow_top_LIBS :=
$(TOP_FINAL).odb: $(BUILD)/pow_top/final/inputs.sha256
	$(call run_stage,pow_top,finish,,SLICE_VIEWS=$(abspath $(SLICE_VIEWS)))

$(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef: $(TOP_FINAL).odb
	@test -s $@

# Parasitics, with the slices by their abstract
TOP_SPEF := $(BUILD)/pow_top/extract/pow_top.spef

$(eval $(call extract_stage,pow_top,$(TOP_VIEW_LEFS)))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The slices come from their own GDS, streamed with its vias. The SRAMs
# inside them have no layout and stay black boxes.
$(TOP_FINAL).gds: $(TOP_FINAL).def $(SLICE_FINAL).gds $(TOP_VIEW_LEFS) $(FLOW_DIR)/lib/stream_gds.py
	@rm -f $@
	cd $(@D) && $(KLAYOUT) -zz -r $(abspath $(FLOW_DIR)/lib/stream_gds.py) \
	  -rd in_def=$(abspath $<) -rd top=pow_top -rd out=$(abspath $@) \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_LEF) $(abspath $(TOP_VIEW_LEFS))" \
	  -rd gds="$(ASAP7_GDS) $(abspath $(SLICE_FINAL).gds)" -rd empty='fakeram_.*' \
	  -rd cuts="V1 V2 V3 V4 V5 V6 V7 V8" 2>&1 | tee stream_gds.log || (rm -f $(abspath $@); exit 1)
	@test -s $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

$(eval $(call layout_image,pow_top,cts,cts))

$(TOP_FINAL).png: $(TOP_FINAL).def $(FLOW_DIR)/lib/image.tcl $(TOP_VIEW_LEFS)
	echo "source $(abspath $(FLOW_DIR)/lib/image.tcl); save_layout_image $(abspath $<) $(abspath $@) {$(abspath $(TOP_VIEW_LEFS))}" \
	  > $(BUILD)/pow_top/final/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit $(BUILD)/pow_top/final/image.tcl

# ----------------------------------------------------------------------------
# Bump feed points of the top's drop analysis
# ----------------------------------------------------------------------------

BUMP_SOURCES = $(PYTHON) scripts/bump_sources.py --floorplan $(FLOW_DIR)/pow_top/floorplan.tcl \
                 --def $(BUILD)/pow_top/floorplan/pow_top_floorplan.def

.PHONY: bump-sources check-bump-sources
bump-sources: $(BUILD)/pow_top/floorplan/pow_top_floorplan.odb
	$(BUMP_SOURCES) --write signoff/pow_top.toml

check-bump-sources: $(BUILD)/pow_top/floorplan/pow_top_floorplan.odb
	$(BUMP_SOURCES) --check signoff/pow_top.toml

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: cts-top route-top finish-top gds-top pow_top-final-image
cts-top:             pow_top-cts
route-top:           pow_top-route
finish-top:          $(TOP_FINAL).odb
gds-top:             $(TOP_FINAL).gds
pow_top-final-image: $(TOP_FINAL).png
