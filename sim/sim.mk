# Simulation checks

SHELL := /bin/bash
SIM_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIM_PROJECT := $(abspath $(SIM_DIR)/..)
SIM_BUILD ?= $(SIM_PROJECT)/build/sim
SIM_SCRIPTS := $(SIM_PROJECT)/scripts
SIM_CASES := $(SIM_PROJECT)/tests/cases
SCAN_SIMULATOR ?= icarus

.PHONY: sim-reset sim-reset-test sim-scan sim-scan-test

# Four-state reset of the RTL
sim-reset:
	python3 $(SIM_SCRIPTS)/sim_reset_x.py --out $(SIM_BUILD)/reset_x

# Show that the reset check fails on a ring stop whose round-robin start has no reset
sim-reset-test:
	@mkdir -p $(SIM_BUILD)
	set -o pipefail; ! python3 $(SIM_SCRIPTS)/sim_reset_x.py --replace $(SIM_CASES)/ring_stop_unreset.sv \
	  --out $(SIM_BUILD)/reset_x_test | tee $(SIM_BUILD)/reset_x_test.log
	grep -q "^ok    Icarus builds the RTL" $(SIM_BUILD)/reset_x_test.log
	grep -q "^FAIL  gr_eb_out_req_v after reset" $(SIM_BUILD)/reset_x_test.log
	@echo "The reset check failed on the unreset round-robin start, as it should"

# Scan shift through every chain of a stitched netlist
sim-scan:
	@test -n "$(NETLIST)" || { echo "sim-scan: give NETLIST=path of the stitched Verilog netlist"; exit 1; }
	python3 $(SIM_SCRIPTS)/sim_scan_chains.py $(NETLIST) --simulator $(SCAN_SIMULATOR) --out $(SIM_BUILD)/scan_chains

# Show that the scan check fails on a netlist with an inverted chain and a broken one
sim-scan-test:
	@mkdir -p $(SIM_BUILD)
	set -o pipefail; ! python3 $(SIM_SCRIPTS)/sim_scan_chains.py $(SIM_CASES)/scan_chains_faulty.v \
	  --top scan_chains_faulty --chains 4 --simulator $(SCAN_SIMULATOR) --out $(SIM_BUILD)/scan_chains_test | tee $(SIM_BUILD)/scan_chains_test.log
	grep -q "^ok    chain 0: " $(SIM_BUILD)/scan_chains_test.log
	grep -q "^ok    chain 1: " $(SIM_BUILD)/scan_chains_test.log
	grep -q "^FAIL  chain 2: .*every bit arrives inverted" $(SIM_BUILD)/scan_chains_test.log
	grep -q "^FAIL  chain 3 traced" $(SIM_BUILD)/scan_chains_test.log
	@echo "The scan check failed on the inverted and the broken chain, as it should"
