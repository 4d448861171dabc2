# Design and layout checks

CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_PROJECT)/build/checks
DB ?= $(CHECKS_PROJECT)/build/flow/4_cts.odb
CORNERS ?= SS TT FF
SPEF_DIR ?=
TEST_CORNER ?= SS
CHECKS_OPENROAD = env QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 2

.PHONY: check-clock-tree check-clock-tree-test check-cells check-cells-test route-map hold-classes

# Check the tree one corner a session, with sign-off's parasitics from SPEF_DIR/CORNER.spef when given
check-clock-tree:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	for corner in $(CORNERS); do \
	  spef=$(if $(SPEF_DIR),$(SPEF_DIR)/$$corner.spef); \
	  DB=$(abspath $(DB)) CORNER=$$corner SPEF=$$spef $(CHECKS_OPENROAD) \
	    -log $(CHECKS_BUILD)/clock_tree_$$corner.log $(CHECKS_PROJECT)/scripts/check_clock_tree.tcl || failed=1; \
	done; \
	exit $$failed

# Show that the clock tree check fails on a copy with a crowded gated leaf and a late port register
# The test ignores signoff/pending, so that an open item of the design cannot hide a failure here.
check-clock-tree-test:
	@mkdir -p $(CHECKS_BUILD)/tests
	DB=$(abspath $(DB)) TEST_DB=$(CHECKS_BUILD)/tests/crowded_leaf.odb $(CHECKS_OPENROAD) \
	  -log $(CHECKS_BUILD)/tests/crowded_leaf_edit.log $(CHECKS_PROJECT)/tests/cases/crowded_leaf.tcl
	! DB=$(CHECKS_BUILD)/tests/crowded_leaf.odb CORNER=$(TEST_CORNER) PENDING=/dev/null $(CHECKS_OPENROAD) \
	  -log $(CHECKS_BUILD)/tests/crowded_leaf.log $(CHECKS_PROJECT)/scripts/check_clock_tree.tcl > /dev/null
	@flop=$$(sed -n 's/^Delayed the clock of //p' $(CHECKS_BUILD)/tests/crowded_leaf_edit.log); \
	log=$(CHECKS_BUILD)/tests/crowded_leaf.log; \
	grep "^FAIL" $$log; \
	grep "^FAIL  insertion delay" $$log | grep -qF "$$flop/" && \
	grep "^FAIL  skew" $$log | grep -qF "$$flop/" && \
	grep "^FAIL  .* port registers within" $$log | grep -qF "$$flop/" && \
	grep -q "^FAIL  .* drive more than 64 flops, the most 65 on" $$log
	@echo "Clock tree check failed on the crowded leaf and the late port register, as it should"

# Check the SLVT share and count the cells
check-cells:
	openroad -python -exit $(CHECKS_PROJECT)/scripts/check_cells.py $(abspath $(DB))

# Show that the cell check fails on a copy with half of the LVT cells swapped to SLVT
check-cells-test:
	@mkdir -p $(CHECKS_BUILD)/tests
	DB=$(abspath $(DB)) TEST_DB=$(CHECKS_BUILD)/tests/slvt_cells.odb $(CHECKS_OPENROAD) \
	  -log $(CHECKS_BUILD)/tests/slvt_cells_edit.log $(CHECKS_PROJECT)/tests/cases/slvt_cells.tcl
	! PENDING=/dev/null openroad -python -exit $(CHECKS_PROJECT)/scripts/check_cells.py $(CHECKS_BUILD)/tests/slvt_cells.odb \
	  > $(CHECKS_BUILD)/tests/slvt_cells.log
	grep "^FAIL  SLVT share" $(CHECKS_BUILD)/tests/slvt_cells.log
	@echo "Cell check failed on the swapped cells, as it should"

# Count router or congestion markers by floorplan region, layer and kind, and draw them as a heat map
REPORT ?= $(CHECKS_PROJECT)/build/flow/orfs/reports/asap7/bluebell_rb/base/5_route_drc.rpt
IMAGE ?= $(CHECKS_BUILD)/route_map.png
route-map:
	@mkdir -p $(CHECKS_BUILD)
	openroad -python -exit $(CHECKS_PROJECT)/scripts/route_map.py $(abspath $(DB)) $(abspath $(REPORT)) $(abspath $(IMAGE))

# Count hold buffers by the class of path that they repair
hold-classes:
	openroad -python -exit $(CHECKS_PROJECT)/scripts/hold_classes.py $(abspath $(DB))

.PHONY: check-reset-crossings check-reset-crossings-test

# Keep hrst and rst out of the load of every qualified crossing register
check-reset-crossings:
	python3 $(CHECKS_PROJECT)/scripts/check_reset_crossings.py --out $(CHECKS_BUILD)/reset-crossings

# Show that the reset crossing check fails on an AHB slave whose access gate enable holds hrst
check-reset-crossings-test:
	@mkdir -p $(CHECKS_BUILD)/tests
	set -o pipefail; ! python3 $(CHECKS_PROJECT)/scripts/check_reset_crossings.py \
	  --replace $(CHECKS_PROJECT)/tests/cases/ahb_slave_reset_launch.sv --out $(CHECKS_BUILD)/tests/reset-crossings \
	  | tee $(CHECKS_BUILD)/tests/reset_crossings.log
	@log=$(CHECKS_BUILD)/tests/reset_crossings.log; \
	grep -q "^ok    Yosys elaborates" $$log && \
	for register in access_offset access_write access_write_data; do \
	  grep -q "^FAIL  u_ahb_slave\.$$register: u_ahb_slave\.access_gate enable .* is reached by hrst" $$log || exit 1; \
	done && \
	test $$(grep -c "^FAIL" $$log) -eq 3
	@echo "The reset crossing check failed on hrst in the access gate enable, and only there, as it should"
