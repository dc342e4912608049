# ----------------------------------------------------------------------------
# Makefile  Wainfleet-POW build, test and sign-off
# ----------------------------------------------------------------------------
SHELL   := /bin/bash
THREADS ?= 8

.PHONY: all ci sim sim-slice sim-top model synth place place-slice place-top \
        check-floorplan signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
include flow/pow_top/stages.mk
include flow/views.mk
include model/murphi/model.mk
include scripts/checks.mk

# Landing checks (the README's test command)
ci:
	scripts/ci_checks.sh

# Every level to GDS, the sign-off command and the project's own checks
signoff:
	scripts/signoff_all.sh

# Project simulations
SLICE_RUNS := workload saturation collisions credits_starved reset csr model_cases every_entry \
              ordered_retire retire_order egress_slots undispatched
TOP_RUNS   := lock_storm hot_slice egress_backpressure csr full_tables resets random_start \
              link_order rx_credit_start rx_credit_traffic csr_reset_write core_recorded

sim: sim-slice sim-top

sim-slice:
	@for run in $(SLICE_RUNS); do \
	  $(SIM_RUN) -f tb/slice/files.f --top pow_slice_tb +test=$$run +period_ns=1.111 || exit 1; \
	done

sim-top:
	@for run in $(TOP_RUNS); do \
	  $(SIM_RUN) -f tb/top/files.f --top pow_top_tb +test=$$run +period_ns=1.111 || exit 1; \
	done

clean:
	rm -rf build/*
