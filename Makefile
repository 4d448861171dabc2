# Bluebell-RB build

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/bluebell_rb.toml
SIGNOFF_OUT := build/signoff
# Cores for a whole sign-off run, whose checks run side by side
SIGNOFF_JOBS ?= 8

.PHONY: all help bench function early signoff check-targets check-targets-test ci clean

all: place

help:
	@echo "make bench      run the testbench through signoff (design, bench)"
	@echo "make function   bench, mutants (and coverage from RTL freeze)"
	@echo "make synth      synthesis (ORFS)"
	@echo "make floorplan  L-shaped floorplan, macros, pins, power grid"
	@echo "make place      taps, scan swap, global and detailed placement"
	@echo "make flow-ci    the flow through global placement, with its checks"
	@echo "make early      signoff --early on the globally placed database"
	@echo "make cts        clock tree, with the SRAM clock pins hung on the register tree"
	@echo "make grt        global route"
	@echo "make route      detailed route and filler"
	@echo "make pre-eco    final database and GDS of the routed database, before the closing ECO"
	@echo "make eco        closing ECO with sign-off's parasitics of that database: functional round, shift round, route"
	@echo "make eco-finish the closing ECO's routed database finished, then extracted by sign-off"
	@echo "make swap       threshold-voltage swaps for setup on that database's wires, with no wire changed"
	@echo "make final      final database, netlist and GDS after the closing ECO"
	@echo "make eco-detours  nets that the closing ECO's route lengthened, against the routed database before it"
	@echo "make signoff    the whole sign-off run and the own checks on the final database (SIGNOFF_FLAGS=--record to renew runs/signoff.csv)"
	@echo "make b0         B0 by ECO on a copy of A0's final database: pins, port path repair, route, final database and GDS"
	@echo "make signoff-b0 the B0 sign-off run and the own checks on B0's final database"
	@echo "make check-b0 B0_START=... B0_FINAL=...  the ECO limits that sign-off's frozen figures leave out"
	@echo "make sim-reset  four-state reset simulation of the RTL (Icarus)"
	@echo "make sim-scan   scan shift through every chain (NETLIST=path)"
	@echo "make check-clock-tree DB=...  skew, insertion and leaf checks of the clock tree, a session a corner"
	@echo "make check-cells DB=...       SLVT share of the standard cells"
	@echo "make route-map DB=... REPORT=... IMAGE=...  router or congestion markers by floorplan region, and their picture"
	@echo "make hold-classes DB=...      hold buffers by the class of path that they repair"
	@echo "make check-reset-crossings    no asynchronously asserted reset in the load of a qualified crossing register"
	@echo "make check-reset-crossings-test  that check on an AHB slave with hrst in its access gate enable, which must fail"
	@echo "make views DB=... SPEF_DIR=... VIEWS=build/views/a0  hand-off views of a routed database"
	@echo "make views-check DB=... SPEF_DIR=... VIEWS=...        timing models against the flat timing, a session a corner"
	@echo "make views-check-test DB=... SPEF_DIR=... VIEWS=...   the view check on a model from the functional SDC, which must fail"
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make check-targets  that every target named here and in the README resolves to rules from a clean checkout"
	@echo "make check-targets-test  that check with the final folder named by a relative path, which must fail"
	@echo "make ci         what CI runs"

# testbench and function checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

-include flow/flow.mk
-include eco/b0.mk
-include model/model.mk
-include sim/sim.mk
-include flow/checks.mk
-include flow/views.mk

# Sign off the final database, then run the own checks on it with sign-off's parasitics
# Every step runs even when one before it fails, and the target fails if any did. The checks are called through a
# variable, so that make -n prints this recipe instead of running it.
FINAL = $(FLOW_BUILD)/final
CHECKS_MAKE = $(MAKE) --no-print-directory
signoff: $(FINAL)/final.gds $(FLOW_BUILD)/3_1_global_place.odb
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bluebell_rb || failed=1; \
	openroad -python -exit scripts/check_floorplan.py $(FINAL)/final.odb $(FLOW_BUILD)/3_1_global_place.odb || failed=1; \
	$(CHECKS_MAKE) check-clock-tree DB=$(FINAL)/final.odb SPEF_DIR=$(abspath $(SIGNOFF_OUT))/bluebell_rb/parasitics \
	  CHECKS_BUILD=$(abspath build/checks/final) || failed=1; \
	$(CHECKS_MAKE) check-cells DB=$(FINAL)/final.odb || failed=1; \
	$(CHECKS_MAKE) sim-scan NETLIST=$(FINAL)/final.v || failed=1; \
	$(CHECKS_MAKE) sim-reset || failed=1; \
	exit $$failed

early: $(FLOW_BUILD)/3_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(FLOW_BUILD)/3_1_global_place.odb --out $(SIGNOFF_OUT)/early

# Dry-run every target from an empty build folder
check-targets:
	scripts/check_targets.sh

# Show that the target check fails when the final folder is named by a relative path, which no rule makes
check-targets-test:
	@mkdir -p build/tests
	! scripts/check_targets.sh FINAL=build/flow/final > build/tests/check_targets_relative.log 2>&1
	grep "^FAIL  make signoff" build/tests/check_targets_relative.log
	grep -q "No rule to make target 'build/flow/final/final.gds'" build/tests/check_targets_relative.log
	@echo "Target check failed on the relative final folder, as it should"

ci:
	scripts/ci.sh

clean:
	rm -rf build/flow build/signoff build/model
