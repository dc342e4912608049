# ----------------------------------------------------------------------------
# views.mk  Hand-off views of the slice and the top
# ----------------------------------------------------------------------------

TOP_VIEWS  := $(BUILD)/pow_top/views/pow_top
VIEW_MODES := func shift

# ----------------------------------------------------------------------------
# Copies of the finished layout and its parasitics
# ----------------------------------------------------------------------------

# block, file suffix, stage
define view_copy
$(BUILD)/$(1)/views/$(1).$(2): $(BUILD)/$(1)/$(3)/$(1).$(2)
	@mkdir -p $$(@D)
	@rm -f $$@
	cp $$< $$@
endef

$(foreach block,pow_slice pow_top,$(foreach suffix,gds v,$(eval $(call view_copy,$(block),$(suffix),final))))
$(foreach block,pow_slice pow_top,$(eval $(call view_copy,$(block),spef,extract)))

# ----------------------------------------------------------------------------
# Slice constraints
# ----------------------------------------------------------------------------

# Each corner's session writes both modes
$(SLICE_VIEWS)_func_%.sdc $(SLICE_VIEWS)_shift_%.sdc: $(SLICE_VIEWS)_%.lib
	@test -s $@

# ----------------------------------------------------------------------------
# Top abstract, timing views and constraints
# ----------------------------------------------------------------------------

# Each corner's session reads the slice's view of that corner, and the SS
# session also writes the abstract. The SRAMs' views are read as well, only
# so that the constraints' derates on them reach the written SDC, as they
# reach sign-off's.
TOP_SRAM_LIBS := $(foreach ram,fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

$(TOP_VIEWS)_%.lib: private pow_top_LEFS = $(TOP_VIEW_LEFS)
$(TOP_VIEWS)_%.lib: private pow_top_LIBS = $(SLICE_VIEWS)_$*.lib $(TOP_SRAM_LIBS)
$(TOP_VIEWS)_%.lib: $(TOP_FINAL).odb $(TOP_SPEF) $(SLICE_VIEWS)_%.lib $(TOP_VIEW_LEFS) \
                    $(FLOW_DIR)/pow_top/views.tcl $(pow_top_SDC) $(VIEW_HOOKS)
	$(call run_stage,pow_top,views,views_$*,VIEW_CORNER=$* SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
	  VIEW_SPEF=$(abspath $(TOP_SPEF)) VIEW_HOOKS=$(abspath $(VIEW_HOOKS)))

$(TOP_VIEWS)_whole.lef: $(TOP_VIEWS)_SS.lib
	@test -s $@

# M9 carries only the bump straps, which are the supply pins, so the
# abstract leaves M9 open over the die for the bumps. Each supply must keep
# its straps there.
$(TOP_VIEWS).lef: $(TOP_VIEWS)_whole.lef
	@rm -f $@
	awk '/^  OBS/ { obs = 1 } obs && $$1 == "LAYER" { layer = $$2 } obs && $$1 == "END" { obs = 0 } \
	  !(obs && layer == "M9")' $< > $@.new
	@for net in VDD VSS; do \
	  awk -v net=$$net '$$1 == "PIN" { pin = $$2 } pin == net && $$1 == "LAYER" && $$2 == "M9" { found = 1 } \
	    $$1 == "END" && $$2 == pin { pin = "" } END { exit !found }' $@.new || \
	    { echo "$@: $$net has no M9 strap"; rm -f $@.new; exit 1; }; \
	done
	mv $@.new $@

$(TOP_VIEWS)_func_%.sdc $(TOP_VIEWS)_shift_%.sdc: $(TOP_VIEWS)_%.lib
	@test -s $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

level_views = $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)_$(mode)_$(corner).sdc)) \
              $(1).gds $(1).v $(1).spef

.PHONY: views views-slice-handoff views-top
views-slice-handoff: $(call level_views,$(SLICE_VIEWS))
views-top:           $(call level_views,$(TOP_VIEWS))
views:               views-slice-handoff views-top
