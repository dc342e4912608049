# ----------------------------------------------------------------------------
# flow.mk  Layout stages of the slice and the top
# ----------------------------------------------------------------------------

FLOW_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Place and route tool, its hooks and its thread count for repeatable runs
PNR          ?= openroad
PNR_FLAGS    ?= -no_init -exit
PNR_THREADS  ?= 8
PNR_HOOKS    ?=
VIEW_HOOKS   ?=
VIEWER       ?= openroad

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

FLOW_LIBRARY := $(filter-out %/image.tcl,$(sort $(wildcard $(FLOW_DIR)/lib/*.tcl))) $(PNR_HOOKS)

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

pow_slice_NETLIST ?= $(BUILD)/pow_slice/synth/pow_slice.v
pow_slice_SDC     ?= constraints/pow_slice.sdc
pow_slice_LEFS    :=
pow_slice_LIBS    :=

pow_top_NETLIST   ?= $(BUILD)/pow_top/synth/pow_top.v
pow_top_SDC       ?= constraints/pow_top.sdc
pow_top_LEFS      := $(BUILD)/pow_slice/abstract/pow_slice.lef
pow_top_LIBS      := $(BUILD)/pow_slice/abstract/pow_slice_ss.lib

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the checksum of its inputs changes, not their dates.
# The stamp is rewritten only when its content differs. Paths in the build
# folder are written from its root, so that a stamp holds for any BUILD.
# The last line names the tool, by default the router and its threads.
define stamp_recipe
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)) | sed 's|  $(BUILD)/|  BUILD/|'; \
	   echo "$(if $(2),$(2),pnr $(PNR) threads $(PNR_THREADS)) platform $(PLATFORM_DIR)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# block, script (the block's own, else the one that both share), optional
# log name and settings
define run_stage
	@rm -f $@
	@mkdir -p $(@D)
	cd $(@D) && DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(PNR_THREADS) \
	  RESULTS_DIR=$(abspath $(BUILD)/$(1)) SDC_FILE=$(abspath $($(1)_SDC)) \
	  SYNTH_NETLIST_FILES=$(abspath $($(1)_NETLIST)) \
	  ADDITIONAL_LEFS="$(abspath $($(1)_LEFS))" ADDITIONAL_LIBS="$(abspath $($(1)_LIBS))" \
	  PNR_HOOKS=$(abspath $(PNR_HOOKS)) $(4) \
	  $(PNR) $(PNR_FLAGS) $(abspath $(firstword $(wildcard $(FLOW_DIR)/$(1)/$(2).tcl) $(FLOW_DIR)/$(2).tcl)) 2>&1 | tee $(if $(3),$(3),$(2)).log
	@test -s $@
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# block, stage, previous output, output name, script
define layout_stage
$(BUILD)/$(1)/$(2)/inputs.sha256: FORCE $(3) $($(1)_SDC) $($(1)_LEFS) $($(1)_LIBS)
	$$(call stamp_recipe,$(FLOW_LIBRARY) $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/$(5).tcl $(3) $($(1)_SDC) $($(1)_LEFS) $($(1)_LIBS))

$(BUILD)/$(1)/$(2)/$(1)_$(4).odb: $(BUILD)/$(1)/$(2)/inputs.sha256
	$$(call run_stage,$(1),$(5))

$(BUILD)/$(1)/$(2)/$(1)_$(4).def $(BUILD)/$(1)/$(2)/$(1)_$(4).v: $(BUILD)/$(1)/$(2)/$(1)_$(4).odb
	@test -s $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2)/$(1)_$(4).odb
endef

$(eval $(call layout_stage,pow_slice,floorplan,$(pow_slice_NETLIST),floorplan,floorplan))
$(eval $(call layout_stage,pow_slice,place,$(BUILD)/pow_slice/floorplan/pow_slice_floorplan.odb,placed,place))
$(eval $(call layout_stage,pow_slice,cts,$(BUILD)/pow_slice/place/pow_slice_placed.odb,cts,clock))
$(eval $(call layout_stage,pow_slice,route,$(BUILD)/pow_slice/cts/pow_slice_cts.odb,routed,route))
$(eval $(call layout_stage,pow_top,floorplan,$(pow_top_NETLIST),floorplan,floorplan))
$(eval $(call layout_stage,pow_top,place,$(BUILD)/pow_top/floorplan/pow_top_floorplan.odb,placed,place))

.PHONY: floorplan-slice place-slice cts-slice route-slice floorplan-top place-top place
floorplan-slice: pow_slice-floorplan
place-slice:     pow_slice-place
cts-slice:       pow_slice-cts
route-slice:     pow_slice-route
floorplan-top:   pow_top-floorplan
place-top:       pow_top-place
place:           place-slice place-top

# ----------------------------------------------------------------------------
# Slice abstract for the top
# ----------------------------------------------------------------------------

# Each M6 supply pin of a slice LEF is cut at the top's M7 straps, so that
# the top's drop analysis draws the slice's current where those straps land
SPLIT_PINS = $(PYTHON) scripts/split_supply_pins.py --top-floorplan $(FLOW_DIR)/pow_top/floorplan.tcl
SPLIT_DEPS = scripts/split_supply_pins.py scripts/ir_sources.py $(FLOW_DIR)/pow_top/floorplan.tcl

$(BUILD)/pow_slice/abstract/pow_slice_whole.lef: $(BUILD)/pow_slice/abstract/inputs.sha256
	$(call run_stage,pow_slice,abstract)

$(BUILD)/pow_slice/abstract/pow_slice.lef: $(BUILD)/pow_slice/abstract/pow_slice_whole.lef $(SPLIT_DEPS)
	$(SPLIT_PINS) $< $@

$(BUILD)/pow_slice/abstract/inputs.sha256: FORCE $(BUILD)/pow_slice/place/pow_slice_placed.odb $(pow_slice_SDC)
	$(call stamp_recipe,$(FLOW_LIBRARY) $(FLOW_DIR)/pow_slice/setup.tcl $(FLOW_DIR)/pow_slice/abstract.tcl \
	  $(BUILD)/pow_slice/place/pow_slice_placed.odb $(pow_slice_SDC))

.PHONY: pow_slice-abstract
pow_slice-abstract: $(BUILD)/pow_slice/abstract/pow_slice.lef

# ----------------------------------------------------------------------------
# Finished slice and its hand-off views
# ----------------------------------------------------------------------------

SLICE_ROUTED := $(BUILD)/pow_slice/route/pow_slice_routed.odb
SLICE_FINAL  := $(BUILD)/pow_slice/final/pow_slice
SLICE_VIEWS  := $(BUILD)/pow_slice/views/pow_slice
VIEW_CORNERS := SS TT FF

$(BUILD)/pow_slice/final/inputs.sha256: FORCE $(SLICE_ROUTED) $(pow_slice_SDC)
	$(call stamp_recipe,$(FLOW_LIBRARY) $(FLOW_DIR)/pow_slice/setup.tcl $(FLOW_DIR)/finish.tcl \
	  $(SLICE_ROUTED) $(pow_slice_SDC))

$(SLICE_FINAL).odb: $(BUILD)/pow_slice/final/inputs.sha256
	$(call run_stage,pow_slice,finish)

$(SLICE_FINAL).def $(SLICE_FINAL).v $(SLICE_FINAL).spef: $(SLICE_FINAL).odb
	@test -s $@

# Parasitics for the views and the flat timing, from a database read from
# the final DEF, as sign-off extracts them. The router's own SPEF of the
# finish stage holds 6 to 9% more wire capacitance. The kit's rules hold one
# model, so one SPEF serves every timing corner. A rules file with more
# models would need a SPEF of each.
RC_RULES   ?= $(PLATFORM_DIR)/rcx_patterns.rules
SLICE_SPEF := $(BUILD)/pow_slice/extract/pow_slice.spef

# block, LEFs beyond the kit's
define extract_stage
$(BUILD)/$(1)/extract/inputs.sha256: FORCE $(BUILD)/$(1)/final/$(1).def $(RC_RULES) $(2)
	$$(call stamp_recipe,$(FLOW_DIR)/lib/stage.tcl $(FLOW_DIR)/extract.tcl $(BUILD)/$(1)/final/$(1).def \
	  $(RC_RULES) $(2),extractor $(EXTRACTOR))

$(BUILD)/$(1)/extract/$(1).spef: $(BUILD)/$(1)/extract/inputs.sha256
	@models=$$$$(grep -c '^DensityModel ' $(RC_RULES)); test "$$$$models" -eq 1 || \
	  { echo "$(RC_RULES): $$$$models extraction models, where the views have one SPEF"; exit 1; }
	@rm -f $$@
	cd $$(@D) && PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(abspath $(2))" RC_RULES=$(RC_RULES) \
	  EXTRACT_DEF=$(abspath $(BUILD)/$(1)/final/$(1).def) EXTRACT_SPEF=$(1).spef \
	  $(EXTRACTOR) $(abspath $(FLOW_DIR)/extract.tcl) 2>&1 | tee extract.log
	@test -s $$@

.PHONY: $(1)-extract
$(1)-extract: $(BUILD)/$(1)/extract/$(1).spef
endef

$(eval $(call extract_stage,pow_slice,))

# GDS by merging the DEF with the cells' layouts. The SRAMs have no layout
# and stay black boxes.
KLAYOUT   ?= klayout
ASAP7_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_FINAL).gds: $(SLICE_FINAL).def $(FLOW_DIR)/lib/stream_gds.py
	@rm -f $@
	cd $(@D) && $(KLAYOUT) -zz -r $(abspath $(FLOW_DIR)/lib/stream_gds.py) \
	  -rd in_def=$(abspath $<) -rd top=pow_slice -rd out=$(abspath $@) \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_LEF)" \
	  -rd gds="$(ASAP7_GDS)" -rd empty='fakeram_.*' -rd cuts="V1 V2 V3 V4 V5" 2>&1 | tee stream_gds.log || (rm -f $(abspath $@); exit 1)
	@test -s $@

# Each corner's timing view in a session of its own, on the extracted
# parasitics. The SS session also writes the abstract.
$(SLICE_VIEWS)_%.lib: $(SLICE_FINAL).odb $(SLICE_SPEF) $(FLOW_DIR)/pow_slice/views.tcl $(pow_slice_SDC) $(VIEW_HOOKS)
	$(call run_stage,pow_slice,views,views_$*,VIEW_CORNER=$* VIEW_SPEF=$(abspath $(SLICE_SPEF)) \
	  VIEW_HOOKS=$(abspath $(VIEW_HOOKS)))

$(SLICE_VIEWS)_whole.lef: $(SLICE_VIEWS)_SS.lib
	@test -s $@

$(SLICE_VIEWS).lef: $(SLICE_VIEWS)_whole.lef $(SPLIT_DEPS)
	$(SPLIT_PINS) $< $@

.PHONY: finish-slice gds-slice views-slice
finish-slice: $(SLICE_FINAL).odb
gds-slice:    $(SLICE_FINAL).gds
views-slice:  $(SLICE_VIEWS).lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)_$(corner).lib)

# ----------------------------------------------------------------------------
# Feed points of the slice's own drop analysis
# ----------------------------------------------------------------------------

IR_SOURCES  = $(PYTHON) scripts/ir_sources.py --top-floorplan $(FLOW_DIR)/pow_top/floorplan.tcl \
                --slice-def $(SLICE_FINAL).def

.PHONY: ir-sources check-ir-sources
ir-sources: $(SLICE_FINAL).def
	$(IR_SOURCES) --write signoff/pow_slice.toml

check-ir-sources: $(SLICE_FINAL).def
	$(IR_SOURCES) --check signoff/pow_slice.toml

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

PYTHON    ?= python3
ASAP7_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
             $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: check-floorplan pow_slice-check-floorplan check-floorplan-case
check-floorplan: pow_slice-check-floorplan check-floorplan-case

pow_slice-check-floorplan: $(BUILD)/pow_slice/place/pow_slice_placed.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/pow_slice/place/pow_slice_placed.def \
	  $(FLOW_DIR)/pow_slice/setup.tcl $(ASAP7_LEF)

# The bad case must fail, with exactly its own faults
check-floorplan-case:
	@$(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad/placed.def \
	  tests/cases/floorplan_bad/setup.tcl $(ASAP7_LEF) > $(BUILD)/check_floorplan_bad.log; \
	  status=$$?; cat $(BUILD)/check_floorplan_bad.log; \
	  test $$status -eq 1 && diff <(grep '^FAULT' $(BUILD)/check_floorplan_bad.log) \
	    <(grep '^FAULT' tests/cases/floorplan_bad/expected_faults.txt)

# block, stage, output name
define layout_image
$(BUILD)/$(1)/$(2)/$(1)_$(3).png: $(BUILD)/$(1)/$(2)/$(1)_$(3).odb $(FLOW_DIR)/lib/image.tcl
	echo "source $(abspath $(FLOW_DIR)/lib/image.tcl); save_layout_image $(abspath $(BUILD)/$(1)/$(2)/$(1)_$(3).def) $(abspath $$@) {$(abspath $($(1)_LEFS))}" \
	  > $(BUILD)/$(1)/$(2)/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit $(BUILD)/$(1)/$(2)/image.tcl

.PHONY: $(1)-$(2)-image
$(1)-$(2)-image: $(BUILD)/$(1)/$(2)/$(1)_$(3).png
endef

$(eval $(call layout_image,pow_slice,floorplan,floorplan))
$(eval $(call layout_image,pow_slice,place,placed))
$(eval $(call layout_image,pow_slice,cts,cts))
$(eval $(call layout_image,pow_slice,route,routed))

$(SLICE_FINAL).png: $(SLICE_FINAL).def $(FLOW_DIR)/lib/image.tcl
	echo "source $(abspath $(FLOW_DIR)/lib/image.tcl); save_layout_image $(abspath $<) $(abspath $@) {}" \
	  > $(BUILD)/pow_slice/final/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit $(BUILD)/pow_slice/final/image.tcl

.PHONY: pow_slice-final-image
pow_slice-final-image: $(SLICE_FINAL).png
$(eval $(call layout_image,pow_top,floorplan,floorplan))
$(eval $(call layout_image,pow_top,place,placed))
