# Bluebell-RB build

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/bluebell_rb.toml
SIGNOFF_OUT := build/signoff

.PHONY: all help bench function early signoff model ci clean

all: place

help:
	@echo "make bench      run the testbench through signoff (design, bench)"
	@echo "make function   bench, mutants (and coverage from RTL freeze)"
	@echo "make synth      synthesis (ORFS)"
	@echo "make floorplan  L-shaped floorplan, macros, pins, power grid"
	@echo "make place      taps, scan swap, global and detailed placement"
	@echo "make flow-ci    the flow through global placement, with its checks"
	@echo "make early      signoff --early on the placed database"
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make ci         what CI runs"

# testbench and function checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

-include flow/flow.mk
-include model/model.mk

early: $(PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_ODB) --out $(SIGNOFF_OUT)/early

ci:
	scripts/ci.sh

clean:
	rm -rf build/flow build/signoff build/model
