# ----------------------------------------------------------------------------
# checks.mk  Scan, reset, Vt, channel, flat timing and IR map checks
# ----------------------------------------------------------------------------

include tools/checks.mk

CHECKS      := $(BUILD)/checks
CELL_KIT    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CHECKS)/cells/cells.f
CONVERT     ?= convert

# Each check runs its bad case from tests/cases, which must fail
expect_fail = if $(1) > $(strip $(2)) 2>&1; then cat $(2); echo "$(strip $(3)) passed, but must fail"; exit 1; \
              else cat $(2); grep -q $(4) $(2) || { echo "$(strip $(3)) failed for another reason"; exit 1; }; fi

.PHONY: checks check-scan check-scan-slice check-scan-top check-scan-case \
        check-xprop check-xprop-slice check-xprop-top check-xprop-gates check-xprop-case \
        check-slvt check-slvt-case check-channels check-channels-case \
        flat-timing check-flat-case ir-maps check-ir-case check-eco-case

checks: check-scan check-xprop check-slvt check-channels check-ir-case check-eco-case

$(CELL_MODELS): scripts/cell_models.py tb/models/ICGx1_ASAP7_75t_R.v
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/cell_models.py $(CELL_KIT) tb/models/ICGx1_ASAP7_75t_R.v $(@D)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The last netlist of each level's layout
SCAN_SLICE_NETLIST ?= $(firstword $(wildcard $(BUILD)/pow_slice/final/pow_slice.v \
                                             $(BUILD)/pow_slice/route/pow_slice_routed.v) \
                                  $(BUILD)/pow_slice/place/pow_slice_placed.v)
SCAN_TOP_NETLIST   ?= $(firstword $(wildcard $(BUILD)/pow_top/final/pow_top.v \
                                             $(BUILD)/pow_top/route/pow_top_routed.v) \
                                  $(BUILD)/pow_top/place/pow_top_placed.v)
SCAN_SLICE_REPORT  := $(BUILD)/pow_slice/place/place.log
SCAN_TOP_REPORT    := $(BUILD)/pow_top/place/place.log

scan_shift = $(PYTHON) scripts/scan_shift.py --cells $(CELL_MODELS) --simulator "$(SIM_GATES)"

check-scan: check-scan-slice check-scan-top check-scan-case

check-scan-slice: $(CELL_MODELS)
	$(scan_shift) --top pow_slice --report $(SCAN_SLICE_REPORT) \
	  --netlist $(SCAN_SLICE_NETLIST) --out $(CHECKS)/scan_slice

check-scan-top: $(CELL_MODELS)
	$(scan_shift) --top pow_top --csr-clock --report $(SCAN_TOP_REPORT) \
	  --block-report $(SCAN_SLICE_REPORT) --netlist $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) \
	  --out $(CHECKS)/scan_top

SCAN_CASE_FAULT := chain 1: pattern leaves after 2 shifts, inverted, 3 expected

check-scan-case: $(CELL_MODELS)
	@$(call expect_fail,$(scan_shift) --top scan_case --report tests/cases/scan_bad/scan_report.txt \
	  --netlist tests/cases/scan_bad/scan_case.v --out $(CHECKS)/scan_case,$(CHECKS)/scan_case.log, \
	  scan_bad,"$(SCAN_CASE_FAULT)")

# ----------------------------------------------------------------------------
# Control outputs after reset, from an unknown state
# ----------------------------------------------------------------------------

XPROP_MACROS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
XPROP_MODELS := $(XPROP_MACROS) tb/models/ICGx1_ASAP7_75t_R.v

# Only a finished run that prints PASS counts
sim_passes = $(1) > $(2) 2>&1; status=$$?; grep -E '^(unknown|xprop)' $(2); \
             test $$status -eq 0 && grep -q '^xprop .*: PASS' $(2) || { tail -n 20 $(2); exit 1; }

check-xprop: check-xprop-slice check-xprop-top check-xprop-gates check-xprop-case

check-xprop-slice:
	@mkdir -p $(CHECKS)
	@$(call sim_passes,$(SIM_CHECK) $(POW_SLICE_RTL) $(XPROP_MODELS) tb/xprop/pow_slice_xprop_tb.sv \
	  --top pow_slice_xprop_tb,$(CHECKS)/xprop_slice.log)

check-xprop-top:
	@mkdir -p $(CHECKS)
	@$(call sim_passes,$(SIM_CHECK) $(POW_TOP_RTL) $(XPROP_MODELS) tb/xprop/pow_top_xprop_tb.sv \
	  --top pow_top_xprop_tb,$(CHECKS)/xprop_top.log)

# The synthesized netlists, with the cells' own models. The checks read the
# layout's products and never build them.
XPROP_NETLISTS := $(BUILD)/pow_slice/synth/pow_slice.v $(BUILD)/pow_top/synth/pow_top.v

check-xprop-gates: $(CELL_MODELS)
	@for netlist in $(XPROP_NETLISTS); do \
	  test -s $$netlist || { echo "xprop: FAIL, $$netlist is missing"; exit 1; }; \
	done
	@$(call sim_passes,$(SIM_GATES) -f $(CELL_MODELS) $(XPROP_MACROS) $(POW_PKG) \
	  $(BUILD)/pow_slice/synth/pow_slice.v tb/xprop/pow_slice_xprop_tb.sv \
	  --top pow_slice_xprop_tb,$(CHECKS)/xprop_slice_gates.log)
	@$(call sim_passes,$(SIM_GATES) -f $(CELL_MODELS) $(XPROP_MACROS) $(POW_PKG) \
	  $(BUILD)/pow_top/synth/pow_top.v $(BUILD)/pow_slice/synth/pow_slice.v tb/xprop/pow_top_xprop_tb.sv \
	  --top pow_top_xprop_tb,$(CHECKS)/xprop_top_gates.log)

# The slice with an egress copy whose egr_link flop has no reset
check-xprop-case:
	@mkdir -p $(CHECKS)
	@$(call expect_fail,$(SIM_CHECK) $(patsubst rtl/slice/pow_slice_egress.sv,tests/cases/xprop_bad/pow_slice_egress.sv,$(POW_SLICE_RTL)) \
	  $(XPROP_MODELS) tb/xprop/pow_slice_xprop_tb.sv --top pow_slice_xprop_tb,$(CHECKS)/xprop_case.log, \
	  xprop_bad,"^unknown egr_link")

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# The specification's limit, counted by instance
SLVT_MAX_PCT := 28

VT_NETLISTS ?= $(wildcard $(BUILD)/pow_slice/synth/pow_slice.v $(BUILD)/pow_slice/place/pow_slice_placed.v \
                          $(BUILD)/pow_slice/route/pow_slice_routed.v $(BUILD)/pow_slice/final/pow_slice.v \
                          $(BUILD)/pow_top/synth/pow_top.v $(BUILD)/pow_top/place/pow_top_placed.v \
                          $(BUILD)/pow_top/route/pow_top_routed.v $(BUILD)/pow_top/final/pow_top.v)

check-slvt: check-slvt-case
	@test -n "$(VT_NETLISTS)" || { echo "vt mix: FAIL, no netlist built"; exit 1; }
	$(PYTHON) scripts/check_vt.py --max-slvt $(SLVT_MAX_PCT) $(VT_NETLISTS)

check-slvt-case:
	@mkdir -p $(CHECKS)
	@$(call expect_fail,$(PYTHON) scripts/check_vt.py --max-slvt $(SLVT_MAX_PCT) tests/cases/vt_bad/netlist.v, \
	  $(CHECKS)/vt_case.log,vt_bad,"40.0%  over 28%")

# ----------------------------------------------------------------------------
# Top column, pin sides and layers
# ----------------------------------------------------------------------------

CHANNELS_DEF ?= $(firstword $(wildcard $(BUILD)/pow_top/final/pow_top.def \
                                       $(BUILD)/pow_top/route/pow_top_routed.def) \
                            $(BUILD)/pow_top/place/pow_top_placed.def)

check-channels: check-channels-case
	$(PYTHON) scripts/check_channels.py $(CHANNELS_DEF) $(FLOW_DIR)/pow_top/setup.tcl $(BUILD)/pow_slice/abstract/pow_slice.lef

# The bad case must fail, with exactly its own faults
check-channels-case:
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/check_channels.py tests/cases/channels_bad/placed.def tests/cases/channels_bad/setup.tcl \
	  tests/cases/channels_bad/pow_slice.lef > $(CHECKS)/channels_case.log; \
	  status=$$?; cat $(CHECKS)/channels_case.log; \
	  test $$status -eq 1 && diff <(grep '^FAULT' $(CHECKS)/channels_case.log) \
	    <(grep '^FAULT' tests/cases/channels_bad/expected_faults.txt)

# ----------------------------------------------------------------------------
# Flat timing of the top with every slice
# ----------------------------------------------------------------------------

FLAT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
               asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
               fakeram_256x64.lef fakeram_256x128.lef)
FLAT_LIBS_ss := $(SS_LIBS) $(SRAM_LIBS)
FLAT_LIBS_ff := $(subst _SS_,_FF_,$(SS_LIBS)) $(SRAM_LIBS)
FLAT_SLICE_LIB_ss := $(SLICE_VIEWS)_SS.lib
FLAT_SLICE_LIB_ff := $(SLICE_VIEWS)_FF.lib
FLAT_SCRIPT        ?= scripts/flat_timing.tcl
FLAT_TOP_NETLIST   ?= $(BUILD)/pow_top/final/pow_top.v
FLAT_SLICE_NETLIST ?= $(BUILD)/pow_slice/final/pow_slice.v
FLAT_TOP_SPEF      ?= $(TOP_SPEF)
FLAT_SLICE_SPEF    ?= $(SLICE_SPEF)

# mode, corner, check, constraints, suffix. The port budgets' reference
# registers are found first on the top alone, with the slices as blocks.
define flat_run
	export FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECK=$(3) FLAT_OUT=$(CHECKS)/flat$(5) \
	  FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(FLAT_LIBS_$(2))" \
	  FLAT_SLICE_LEF=$(SLICE_VIEWS).lef FLAT_SLICE_LIB=$(FLAT_SLICE_LIB_$(2)) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  FLAT_SDC=$(4) FLAT_REFERENCE=$(CHECKS)/flat$(5)_$(1)_$(2).reference && \
	$(PNR) $(PNR_FLAGS) scripts/port_reference.tcl 2>&1 | tee $(CHECKS)/flat$(5)_$(1)_$(2)_reference.log \
	  | grep -E '^(port reference|\[ERROR|Error)' && \
	$(PNR) $(PNR_FLAGS) $(FLAT_SCRIPT) 2>&1 | tee $(CHECKS)/flat$(5)_$(1)_$(2)_$(3).log | grep -E '^(flat timing|\[ERROR|Error)'
endef

# Setup at the slow corner, hold at both corners, functional and shift
flat-timing: check-flat-case
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	$(call flat_run,func,ss,setup,constraints/pow_top.sdc) || status=1; \
	$(call flat_run,func,ss,hold,constraints/pow_top.sdc) || status=1; \
	$(call flat_run,shift,ss,hold,constraints/pow_top.sdc) || status=1; \
	$(call flat_run,func,ff,hold,constraints/pow_top.sdc) || status=1; \
	$(call flat_run,shift,ff,hold,constraints/pow_top.sdc) || status=1; \
	exit $$status

# The same layout against a setup margin that it cannot meet must fail
check-flat-case:
	@mkdir -p $(CHECKS)/flat_bad
	@$(call expect_fail,$(call flat_run,func,ss,setup,tests/cases/flat_bad/pow_top.sdc,_bad), \
	  $(CHECKS)/flat_bad.log,flat_bad,"register-to-register setup worst -")

# ----------------------------------------------------------------------------
# IR drop maps
# ----------------------------------------------------------------------------

# The SS supply of the specification
IR_SUPPLY_V := 0.63
IR_LEVELS   ?= pow_slice pow_top
IR_NETS     := VDD VSS
IR_RESULTS  ?= $(BUILD)/signoff

ir-maps: check-ir-case
	@status=0; \
	for level in $(IR_LEVELS); do \
	  for net in $(IR_NETS); do \
	    csv=$(IR_RESULTS)/$$level/ir/$$net.voltage.csv; \
	    if [ ! -f $$csv ]; then echo "ir map: FAIL, no $$csv"; status=1; continue; fi; \
	    $(PYTHON) scripts/ir_map.py --csv $$csv --net $$net --design $$level --supply $(IR_SUPPLY_V) \
	      --convert "$(CONVERT)" --out $(CHECKS)/ir/$$level/$$net.png || status=1; \
	  done; \
	done; \
	exit $$status

# A synthetic bowl of 12.6 mV, and a file of another format that must fail
check-ir-case:
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/ir_map.py --csv tests/cases/ir_map/VDD.voltage.csv --net VDD --design ir_case \
	  --supply $(IR_SUPPLY_V) --convert "$(CONVERT)" --out $(CHECKS)/ir/ir_case/VDD.png | tee $(CHECKS)/ir_case.log
	@grep -q "VDD worst 12.60 mV (2.00%) at 100.00 50.00 um" $(CHECKS)/ir_case.log
	@$(call expect_fail,$(PYTHON) scripts/ir_map.py --csv tests/cases/ir_bad/VDD.voltage.csv --net VDD \
	  --design ir_bad --supply $(IR_SUPPLY_V) --convert "$(CONVERT)" --out $(CHECKS)/ir/ir_bad/VDD.png, \
	  $(CHECKS)/ir_bad.log,ir_bad,"has no column")

# ----------------------------------------------------------------------------
# Hold ECO list
# ----------------------------------------------------------------------------

# An endpoint whose setup can't pay for its hold buffers stops the generator
check-eco-case:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/eco_case.tsv
	@$(call expect_fail,$(PYTHON) scripts/eco_hold_list.py --signoff tests/cases/eco_bad \
	  --list $(CHECKS)/eco_case.tsv --round eco_bad --source eco_bad,$(CHECKS)/eco_case.log, \
	  eco_bad,"cannot pay for them")
	@test ! -e $(CHECKS)/eco_case.tsv || { echo "eco_bad wrote a list"; exit 1; }

# ----------------------------------------------------------------------------
# Reset fan-out of the top
# ----------------------------------------------------------------------------

# A listing for review, not a pass or fail: the registers that each
# asynchronously cleared flop reaches through logic
.PHONY: reset-fanout
reset-fanout: $(TOP_FINAL).v
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/reset_fanout.py $(TOP_FINAL).v $(SS_LIBS) $(SRAM_LIBS) > $(CHECKS)/reset_fanout.txt
	grep '^reset fanout' $(CHECKS)/reset_fanout.txt
