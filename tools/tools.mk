# ----------------------------------------------------------------------------
# tools.mk  Synthesis and equivalence rules and tool settings
# ----------------------------------------------------------------------------

GATESYN   ?= gatesyn
EQCHECK   ?= eqcheck
LAYPNR    ?= laypnr
POPPY     ?= poppy
SIM_RUN   ?= $(POPPY) sim

# The layout stages run the place-and-route tool with its hooks, and the
# views' sessions load a few settings more
PNR        ?= $(LAYPNR)
PNR_HOOKS  ?= tools/pnr_hooks.tcl
VIEW_HOOKS ?= tools/view_hooks.tcl

# The hand-off parasitics come from OpenROAD's extractor, as sign-off's do.
# Its session runs on one thread, as sign-off's does.
EXTRACTOR ?= openroad -no_init -threads 1 -exit

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

SYNTH_THREADS   ?= 8
SYNTH_EFFORT    ?= high
SYNTH_REBUILD   ?= chains choices
SYNTH_MARGIN    ?= 0.15
EQUIV_THREADS   ?= 8
EQUIV_WALL_S    ?= 3600

# ----------------------------------------------------------------------------
# Libraries at the slow corner
# ----------------------------------------------------------------------------

# LVT leads and gives every flop. SLVT must stay under 28% of the cells.
SYNTH_VTS ?= LVT SLVT RVT

ss_libs = $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
          $(ASAP7_LIB)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(ASAP7_LIB)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz

SS_LIBS   := $(foreach vt,$(SYNTH_VTS),$(call ss_libs,$(vt)))
SRAM_LIBS := $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram_256x128.lib

SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL* \
                  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

POW_PKG        ?= rtl/common/pow_pkg.sv
POW_COMMON_RTL ?= $(POW_PKG) $(filter-out $(POW_PKG),$(sort $(wildcard rtl/common/*.sv)))
POW_SLICE_RTL  ?= $(POW_COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
POW_TOP_RTL    ?= $(POW_SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))

# The slice's own timing view, once the flow has written one; without it the
# top is built against gatesyn's guesses at the block's pins.
POW_SLICE_LIB  ?=
POW_SLICE_LEF  ?= build/pow_slice/abstract/pow_slice.lef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth_env = SYNTH_TOP='$(1)' SYNTH_OUT='$(dir $@)' SYNTH_THREADS='$(SYNTH_THREADS)' \
            SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_REBUILD='$(SYNTH_REBUILD)' \
            SYNTH_MARGIN='$(SYNTH_MARGIN)' SYNTH_LIBS='$(SS_LIBS)' \
            SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(2)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
            SYNTH_FILES='$(3)' SYNTH_BLACKBOXES='$(4)' SYNTH_RESETS='$(5)' \
            SYNTH_SDC='constraints/$(1).sdc'

# Synthesis reruns when the content of its sources changes, as the dates of
# files that are edited while it reads them can mislead make. A netlist whose
# sources changed during its run is removed.
define sources_stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(1)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

rtl_unchanged = sha256sum --quiet -c $(1) || (rm -f $@; echo "sources changed during synthesis of $@"; exit 1)

.PHONY: FORCE
FORCE:

build/pow_slice/synth/sources.sha256: FORCE
	$(call sources_stamp,$(POW_SLICE_RTL) constraints/pow_slice.sdc tools/synth.tcl)

build/pow_top/synth/sources.sha256: FORCE
	$(call sources_stamp,$(POW_TOP_RTL) constraints/pow_top.sdc tools/synth.tcl $(POW_SLICE_LIB))

build/pow_slice/synth/pow_slice.v: build/pow_slice/synth/sources.sha256
	@rm -rf $(dir $@)stages
	@echo "synthesis of pow_slice: $(dir $@)synth.log"
	@$(call synth_env,pow_slice,,$(POW_SLICE_RTL),,rst_n) \
	  $(GATESYN) tools/synth.tcl > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	@$(call rtl_unchanged,$<)
	@cat $(dir $@)vt_mix.txt

build/pow_top/synth/pow_top.v: build/pow_top/synth/sources.sha256
	@rm -rf $(dir $@)stages
	@echo "synthesis of pow_top: $(dir $@)synth.log"
	@$(call synth_env,pow_top,$(POW_SLICE_LIB),$(POW_TOP_RTL),pow_slice,) \
	  $(GATESYN) tools/synth.tcl > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	@$(call rtl_unchanged,$<)
	@cat $(dir $@)vt_mix.txt

.PHONY: synth
synth: build/pow_slice/synth/pow_slice.v build/pow_top/synth/pow_top.v

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_LIBS     := $(SS_LIBS) $(SRAM_LIBS)
EQUIV_GOLDEN_X ?= free

# The placed slice has its scan flops swapped and its chains stitched, so its
# proof holds scan_en at 0 and leaves the scan outputs out of both designs.
POW_SLICE_PLACED ?= build/pow_slice/place/pow_slice_placed.v

equiv_env = EQUIV_TOP='$(1)' EQUIV_DIR='$(dir $@)' EQUIV_NETLIST='$(2)' EQUIV_STAGES='$(3)' \
            EQUIV_FILES='$(4)' EQUIV_BLACKBOXES='$(5)' EQUIV_CLOCKS='$(6)' \
            EQUIV_DROP_OUTPUTS='$(7)' EQUIV_CONSTANTS='$(8)' EQUIV_LIBS='$(EQUIV_LIBS) $(9)' \
            EQUIV_GOLDEN_X='$(EQUIV_GOLDEN_X)' EQUIV_WALL_S='$(EQUIV_WALL_S)' \
            EQUIV_THREADS='$(EQUIV_THREADS)' GATESYN='$(GATESYN)' EQCHECK='$(EQCHECK)'

build/pow_slice/equiv/synth/pass: build/pow_slice/synth/pow_slice.v tools/equiv.sh $(POW_SLICE_RTL)
	@echo "equivalence of $<: $(dir $@)eqcheck.out"
	@$(call equiv_env,pow_slice,$<,build/pow_slice/synth/stages,$(POW_SLICE_RTL),,clk,,) \
	  sh tools/equiv.sh

build/pow_slice/equiv/placed/pass: $(POW_SLICE_PLACED) tools/equiv.sh tools/drop_outputs.py $(POW_SLICE_RTL)
	@echo "equivalence of $<: $(dir $@)eqcheck.out"
	@$(call equiv_env,pow_slice,$<,build/pow_slice/synth/stages,$(POW_SLICE_RTL),,clk,scan_out,scan_en: 0) \
	  sh tools/equiv.sh

build/pow_top/equiv/synth/pass: build/pow_top/synth/pow_top.v tools/equiv.sh $(POW_TOP_RTL)
	@echo "equivalence of $<: $(dir $@)eqcheck.out"
	@$(call equiv_env,pow_top,$<,build/pow_top/synth/stages,$(POW_TOP_RTL),pow_slice,clk csr_clk,,,$(POW_SLICE_LIB)) \
	  sh tools/equiv.sh

.PHONY: equiv equiv-slice equiv-top equiv-slice-placed
equiv: equiv-slice equiv-top
equiv-slice: build/pow_slice/equiv/synth/pass
equiv-top: build/pow_top/equiv/synth/pass
equiv-slice-placed: build/pow_slice/equiv/placed/pass

# ----------------------------------------------------------------------------
# Timing of the synthesized netlists
# ----------------------------------------------------------------------------

# Ideal clocks and no wires. The top needs the slice's abstract and POW_SLICE_LIB.
ASAP7_LEF ?= $(FLOW_HOME)/platforms/asap7/lef
STA_LEFS  := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
             $(foreach vt,L SL R,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeram_256x128.lef

sta_env = STA_TOP='$(1)' STA_OUT='$(dir $@)' STA_NETLIST='$(2)' STA_SDC='constraints/$(1).sdc' \
          STA_LEFS='$(STA_LEFS) $(4)' STA_LIBS='$(EQUIV_LIBS) $(3)'

build/pow_slice/sta/slack_func.txt: build/pow_slice/synth/pow_slice.v tools/sta_synth.tcl constraints/pow_slice.sdc
	@mkdir -p $(dir $@)
	@for mode in func shift; do \
	  $(call sta_env,pow_slice,$<) SIGNOFF_MODE=$$mode \
	    $(LAYPNR) -exit tools/sta_synth.tcl > $(dir $@)sta_$$mode.log 2>&1 || exit 1; \
	done
	@cat $@

build/pow_top/sta/slack_func.txt: build/pow_top/synth/pow_top.v tools/sta_synth.tcl constraints/pow_top.sdc $(POW_SLICE_LIB)
	@test -n "$(POW_SLICE_LIB)" || (echo "POW_SLICE_LIB names no timing view of the slice"; exit 1)
	@mkdir -p $(dir $@)
	@for mode in func shift; do \
	  $(call sta_env,pow_top,$<,$(POW_SLICE_LIB),$(POW_SLICE_LEF)) SIGNOFF_MODE=$$mode \
	    $(LAYPNR) -exit tools/sta_synth.tcl > $(dir $@)sta_$$mode.log 2>&1 || exit 1; \
	done
	@cat $@

.PHONY: sta-synth
sta-synth: build/pow_slice/sta/slack_func.txt
