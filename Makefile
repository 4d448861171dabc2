# Bluebell-RB build

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/bluebell_rb.toml
SIGNOFF_OUT := build/signoff

.PHONY: all help bench function early ci clean

all: place

help:
	@echo "make bench      run the testbench through signoff (design, bench)"
	@echo "make function   bench, mutants (and coverage from RTL freeze)"
	@echo "make synth      synthesis (ORFS)"
	@echo "make floorplan  L-shaped floorplan, macros, pins, power grid"
	@echo "make place      taps, scan swap, global and detailed placement"
	@echo "make flow-ci    the flow through global placement, with its checks"
	@echo "make early      signoff --early on the globally placed database"
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make ci         what CI runs"

# testbench and function checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

-include flow/flow.mk
-include model/model.mk

early: build/flow/3_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_1_global_place.odb --out $(SIGNOFF_OUT)/early

ci:
	scripts/ci.sh

clean:
	rm -rf build/flow build/signoff build/model
