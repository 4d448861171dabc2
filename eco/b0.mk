# B0 revision by ECO on A0's final database

B0_BUILD := $(FLOW_BUILD)/b0
B0_OUT := $(B0_BUILD)/final
B0_SIGNOFF_CONFIG := signoff/bluebell_rb_b0.toml
ORFS_B0_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/bluebell_rb/b0

# North-facing edge below the notch and the span of the eastbound output pins on it, in um
B0_PIN_EDGE := 180
B0_PIN_SPAN := 241 364

KEY_b0 = $(FLOW_BUILD)/keys/final.key $(PROJECT_DIR)/eco/b0.tcl $(PROJECT_DIR)/eco/b0.mk $(FLOW_DIR)/eco_procs.tcl \
  $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/clock_gate_arcs.tcl $(FLOW_DIR)/grt_pre.tcl $(PROJECT_DIR)/constraints/func.sdc \
  $(PROJECT_DIR)/constraints/b0_func.sdc
$(FLOW_BUILD)/keys/b0.key: $(FLOW_BUILD)/keys/final.key

.PHONY: b0 signoff-b0 check-b0 check-b0-test

b0: $(B0_OUT)/final.gds

# Extract A0's final database as sign-off does, in a run of its own
$(B0_BUILD)/a0_signoff/parasitics/SS.spef: $(FLOW_BUILD)/final/final.gds
	@echo "B0: sign-off's parasitics of A0's final database"
	cd $(PROJECT_DIR) && signoff run signoff/bluebell_rb.toml -j 4 -D final=$(FLOW_BUILD)/final --only parasitics \
	  --out $(B0_BUILD)/a0_signoff
	test -s $@
	test -s $(@D)/FF.spef

# Move the eastbound output pins and repair their paths on a copy of A0's final database
B0_RUN = env ECO_SPEF=$(B0_BUILD)/a0_signoff/parasitics ECO_REPORTS=$(B0_BUILD) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  ROUTE_THREADS=$(ROUTE_THREADS) B0_PIN_EDGE=$(B0_PIN_EDGE) B0_PIN_SPAN='$(B0_PIN_SPAN)' $(OPENROAD)
$(B0_BUILD)/1_eco.odb: $(FLOW_BUILD)/keys/b0.key $(FLOW_BUILD)/final/final.gds $(B0_BUILD)/a0_signoff/parasitics/SS.spef
	@echo "B0: pins and port path repair"
	mkdir -p $(@D)
	cp $(FLOW_BUILD)/final/final.odb $(B0_BUILD)/0_a0.odb
	ECO_IN=$(B0_BUILD)/0_a0.odb ECO_OUT=$@ $(B0_RUN) -log $(FLOW_BUILD)/logs/8_1_b0_eco.log $(PROJECT_DIR)/eco/b0.tcl

# Route the changed nets with the closing ECO's route step, keeping every other wire
$(B0_BUILD)/2_route.odb: $(B0_BUILD)/1_eco.odb
	@echo "B0: route"
	ECO_ROUTE=changed ECO_IN=$< ECO_OUT=$@ $(B0_RUN) -log $(FLOW_BUILD)/logs/8_2_b0_route.log $(FLOW_DIR)/eco_route.tcl

# Finish as a flow variant of its own, with the B0 constraints that the ECO wrote
$(B0_OUT)/final.gds: $(B0_BUILD)/2_route.odb
	@echo "B0: final database, netlist and GDS"
	mkdir -p $(ORFS_B0_RESULTS) $(@D)
	rm -f $(ORFS_B0_RESULTS)/[56]_*
	cp $(B0_BUILD)/2_route.odb $(ORFS_B0_RESULTS)/5_route.odb
	cp $(B0_BUILD)/1_eco.sdc $(ORFS_B0_RESULTS)/5_route.sdc
	$(ORFS_LATE) FLOW_VARIANT=b0 do-finish do-gds
	cp $(ORFS_B0_RESULTS)/6_final.odb $(@D)/final.odb
	cp $(ORFS_B0_RESULTS)/6_final.v $(@D)/final.v
	cp $(ORFS_B0_RESULTS)/6_final.sdc $(@D)/final.sdc
	cp $(ORFS_B0_RESULTS)/6_final.gds $@

# Check the ECO's limits that sign-off's frozen figures leave out
B0_START ?= $(FLOW_BUILD)/final/final.odb
B0_FINAL ?= $(B0_OUT)/final.odb
check-b0:
	B0_PIN_EDGE=$(B0_PIN_EDGE) B0_PIN_SPAN='$(B0_PIN_SPAN)' openroad -python -exit $(PROJECT_DIR)/scripts/check_b0.py \
	  $(abspath $(B0_START)) $(abspath $(B0_FINAL))

# Show that the B0 check fails on a copy of the start database with an SRAM moved, 2,501 cells shifted and a register
# moved onto another clock leaf
check-b0-test:
	@mkdir -p $(FLOW_BUILD)/tests
	DB=$(abspath $(B0_START)) TEST_DB=$(FLOW_BUILD)/tests/b0_bad.odb $(OPENROAD) -log $(FLOW_BUILD)/tests/b0_bad_edit.log \
	  $(PROJECT_DIR)/tests/cases/b0_bad.tcl
	! B0_PIN_EDGE=$(B0_PIN_EDGE) B0_PIN_SPAN='$(B0_PIN_SPAN)' PENDING=/dev/null openroad -python -exit \
	  $(PROJECT_DIR)/scripts/check_b0.py $(abspath $(B0_START)) $(FLOW_BUILD)/tests/b0_bad.odb > $(FLOW_BUILD)/tests/b0_bad.log
	grep "^FAIL" $(FLOW_BUILD)/tests/b0_bad.log
	grep -q "^FAIL  .* cells added, resized, moved or removed" $(FLOW_BUILD)/tests/b0_bad.log
	grep -q "^FAIL  SRAMs in place" $(FLOW_BUILD)/tests/b0_bad.log
	grep -q "^FAIL  .* moved registers on their clock leaves" $(FLOW_BUILD)/tests/b0_bad.log
	grep -q "^FAIL  eastbound outputs" $(FLOW_BUILD)/tests/b0_bad.log
	@echo "B0 check failed on the moved SRAM, the shifted cells, the register on another leaf and the unmoved pins, as it should"

# Sign off B0, then run the own checks on it with sign-off's parasitics
signoff-b0: $(B0_OUT)/final.gds
	@failed=0; \
	signoff run $(B0_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bluebell_rb_b0 || failed=1; \
	$(CHECKS_MAKE) check-b0 || failed=1; \
	$(CHECKS_MAKE) check-clock-tree DB=$(B0_OUT)/final.odb \
	  SPEF_DIR=$(abspath $(SIGNOFF_OUT))/bluebell_rb_b0/parasitics CHECKS_BUILD=$(abspath build/checks/b0) || failed=1; \
	$(CHECKS_MAKE) check-cells DB=$(B0_OUT)/final.odb || failed=1; \
	$(CHECKS_MAKE) sim-scan NETLIST=$(B0_OUT)/final.v || failed=1; \
	exit $$failed
