# Implementation flow through placement

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_THREADS := 4
ROUTE_THREADS := 8

# Keep DFFHQx4 and DFFLQx4, which have no scan twin, out of synthesis, and AO221 and AO32x1, whose pins the detailed
# router reaches badly: in the first iteration of run a3, 1.65 markers lay on each AO221x1 and 0.72 on each AO32x1,
# against 0.39 on a scan flop and 0.2 on an AO21x1.
# The platform overwrites DONT_USE_CELLS unless it comes from make's command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* AO221x*_ASAP7_75t_* \
  AO32x1_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/orfs RTL_DIR=$(RTL_DIR) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/bluebell_rb/base
ORFS_OBJECTS = $(FLOW_BUILD)/orfs/objects/asap7/bluebell_rb/base
ORFS_LATE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/orfs RTL_DIR=$(RTL_DIR) NUM_CORES=$(ROUTE_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  FLOW_SDC=$(PROJECT_DIR)/constraints/func.sdc
OPENROAD = env FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(FLOW_THREADS)
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))

# Inputs of each stage, each key chained to the one before
KEY_synth = $(RTL_FILES) $(PROJECT_DIR)/constraints/func.sdc
KEY_floorplan = $(FLOW_BUILD)/keys/synth.key $(FLOW_DIR)/config.mk $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/cell_lef.tcl
KEY_macros = $(FLOW_BUILD)/keys/floorplan.key $(FLOW_DIR)/macros.tcl
KEY_pins = $(FLOW_BUILD)/keys/macros.key $(FLOW_DIR)/pins.tcl
KEY_pdn = $(FLOW_BUILD)/keys/pins.key $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/grid_ends.tcl
KEY_place = $(FLOW_BUILD)/keys/pdn.key $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/flow_scan.sdc
KEY_cts = $(FLOW_BUILD)/keys/place.key $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/cts_tree.tcl $(FLOW_DIR)/cts_repair.tcl \
  $(FLOW_DIR)/scan_order.tcl $(FLOW_DIR)/cts_shift_hold.tcl $(FLOW_DIR)/clock_gate_arcs.tcl $(PROJECT_DIR)/constraints/shift.sdc
KEY_grt = $(FLOW_BUILD)/keys/cts.key $(FLOW_DIR)/grt_pre.tcl $(FLOW_DIR)/grt_post.tcl
KEY_route = $(FLOW_BUILD)/keys/grt.key
KEY_pre_eco = $(FLOW_BUILD)/keys/route.key
KEY_eco = $(FLOW_BUILD)/keys/pre_eco.key $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/clock_gate_arcs.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_procs.tcl \
  $(FLOW_DIR)/grt_pre.tcl $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/shift.sdc
KEY_eco_route = $(FLOW_BUILD)/keys/eco.key $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/grid_ends.tcl
KEY_eco_finish = $(FLOW_BUILD)/keys/eco_route.key $(FLOW_DIR)/empty_swires.tcl
# The threshold-voltage swaps work on the routed database as the router left it (SWAP_FROM=pre_eco), or on the
# closing ECO's routed database (SWAP_FROM=eco, after make eco-finish). The key holds the choice.
SWAP_FROM ?= pre_eco
SWAP_DIR = $(FLOW_BUILD)/$(if $(filter eco,$(SWAP_FROM)),eco/finished,pre_eco)
SWAP_BASE = $(if $(filter eco,$(SWAP_FROM)),eco_finish,$(SWAP_FROM))
KEY_eco_swap = $(FLOW_BUILD)/keys/$(SWAP_BASE).key $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/clock_gate_arcs.tcl \
  $(FLOW_DIR)/eco_swap.tcl $(FLOW_DIR)/eco_swap_shift.tcl $(FLOW_DIR)/swap_procs.tcl $(FLOW_DIR)/eco_swap_apply.py \
  $(FLOW_DIR)/eco_procs.tcl $(FLOW_DIR)/grt_pre.tcl $(PROJECT_DIR)/constraints/func.sdc \
  $(PROJECT_DIR)/constraints/shift.sdc
KEY_final = $(FLOW_BUILD)/keys/eco_swap.key $(FLOW_DIR)/empty_swires.tcl $(FLOW_DIR)/draw.tcl

.PHONY: synth floorplan place cts grt route pre-eco eco eco-finish swap final eco-detours flow-ci \
  flow-check-test FORCE

synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_4_pdn.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
pre-eco: $(FLOW_BUILD)/pre_eco/final.gds
eco: $(FLOW_BUILD)/eco/3_route.odb
eco-finish: $(FLOW_BUILD)/eco/finished/final.gds
swap: $(FLOW_BUILD)/eco/5_swap.odb
final: $(FLOW_BUILD)/final/final.gds

# Work out each key after the one before it
$(FLOW_BUILD)/keys/floorplan.key: $(FLOW_BUILD)/keys/synth.key
$(FLOW_BUILD)/keys/macros.key: $(FLOW_BUILD)/keys/floorplan.key
$(FLOW_BUILD)/keys/pins.key: $(FLOW_BUILD)/keys/macros.key
$(FLOW_BUILD)/keys/pdn.key: $(FLOW_BUILD)/keys/pins.key
$(FLOW_BUILD)/keys/place.key: $(FLOW_BUILD)/keys/pdn.key
$(FLOW_BUILD)/keys/cts.key: $(FLOW_BUILD)/keys/place.key
$(FLOW_BUILD)/keys/grt.key: $(FLOW_BUILD)/keys/cts.key
$(FLOW_BUILD)/keys/route.key: $(FLOW_BUILD)/keys/grt.key
$(FLOW_BUILD)/keys/pre_eco.key: $(FLOW_BUILD)/keys/route.key
$(FLOW_BUILD)/keys/eco.key: $(FLOW_BUILD)/keys/pre_eco.key
$(FLOW_BUILD)/keys/eco_route.key: $(FLOW_BUILD)/keys/eco.key
$(FLOW_BUILD)/keys/eco_finish.key: $(FLOW_BUILD)/keys/eco_route.key
$(FLOW_BUILD)/keys/eco_swap.key: $(FLOW_BUILD)/keys/$(SWAP_BASE).key
$(FLOW_BUILD)/keys/final.key: $(FLOW_BUILD)/keys/eco_swap.key

# Hash the inputs of a stage, and touch its key only when the hash changes
# Synthesis reads only the design and synthesis sections of config.mk, so its key leaves the later sections out and
# takes the cells kept out of synthesis instead. Each later stage takes its own section of config_tree_route.mk, so
# that a routing setting does not rebuild the clock tree.
SECTION_cts = 1,/^\# Global route/
SECTION_grt = /^\# Global route/,/^\# Detailed route/
SECTION_route = /^\# Detailed route/,/^\# Finishing/
SECTION_pre_eco = /^\# Finishing/,$$
SECTION_final = /^\# Finishing/,$$
$(FLOW_BUILD)/keys/%.key: FORCE
	@mkdir -p $(@D)
	@set -o pipefail; \
	{ for file in $(KEY_$*); do \
	     test -f $$file || { echo "Flow: $$file, an input of $*, is missing" >&2; exit 1; }; \
	     echo "$$(basename $$file) $$(sha256sum < $$file)"; \
	   done; \
	   if [ $* = eco_route ]; then echo 'ECO_ROUTE=$(ECO_ROUTE)'; fi; \
	   if [ $* = eco_swap ]; then echo 'SWAP_FROM=$(SWAP_FROM)'; fi; \
	   if [ $* = synth ]; then sed '/^# Floorplan/,$$d' $(FLOW_DIR)/config.mk; echo '$(FLOW_DONT_USE)'; fi; \
	   if [ -n '$(SECTION_$*)' ]; then sed -n '$(SECTION_$*)p' $(FLOW_DIR)/config_tree_route.mk; fi; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Flow: inputs of $* changed"; fi

# Synthesize
$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/keys/synth.key
	@echo "Flow: synthesis"
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Keep the resolved flow settings for the later stages
$(FLOW_BUILD)/vars.tcl: $(FLOW_BUILD)/keys/floorplan.key
	$(ORFS) vars
	cp $(ORFS_OBJECTS)/vars.tcl $@

# Floorplan, macros, pins and power grid
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/keys/floorplan.key $(FLOW_BUILD)/1_synth.odb $(FLOW_BUILD)/vars.tcl
	@echo "Flow: floorplan"
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/2_1_floorplan.log $(FLOW_DIR)/floorplan.tcl

$(FLOW_BUILD)/2_2_macros.odb: $(FLOW_BUILD)/keys/macros.key $(FLOW_BUILD)/2_1_floorplan.odb
	@echo "Flow: macros"
	$(OPENROAD) -log $(FLOW_BUILD)/logs/2_2_macros.log $(FLOW_DIR)/macros.tcl

$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_BUILD)/keys/pins.key $(FLOW_BUILD)/2_2_macros.odb
	@echo "Flow: pins"
	$(OPENROAD) -log $(FLOW_BUILD)/logs/2_3_pins.log $(FLOW_DIR)/pins.tcl

$(FLOW_BUILD)/2_4_pdn.odb: $(FLOW_BUILD)/keys/pdn.key $(FLOW_BUILD)/2_3_pins.odb
	@echo "Flow: power grid"
	$(OPENROAD) -log $(FLOW_BUILD)/logs/2_4_pdn.log $(FLOW_DIR)/pdn.tcl

# Placement
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/keys/place.key $(FLOW_BUILD)/2_4_pdn.odb
	@echo "Flow: placement"
	$(OPENROAD) -log $(FLOW_BUILD)/logs/3_place.log $(FLOW_DIR)/place.tcl

# Clock tree and its repair
$(FLOW_BUILD)/4_1_cts_tree.odb: $(FLOW_BUILD)/keys/cts.key $(FLOW_BUILD)/3_place.odb
	@echo "Flow: clock tree"
	PLACED_DB=$(FLOW_BUILD)/3_place.odb TREE_DB=$@ $(OPENROAD) -log $(FLOW_BUILD)/logs/4_1_cts_tree.log \
	  $(FLOW_DIR)/cts_tree.tcl

# Routing and finishing by the ORFS stage scripts, which read each stage's predecessor from the ORFS results folder
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_1_cts_tree.odb
	@echo "Flow: timing repair on the clock tree"
	mkdir -p $(ORFS_RESULTS)
	rm -f $(ORFS_RESULTS)/[3456]_*
	TREE_DB=$< RESULTS_DIR=$(ORFS_RESULTS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(OPENROAD) \
	  -log $(FLOW_BUILD)/logs/4_2_cts_repair.log $(FLOW_DIR)/cts_repair.tcl
	REPAIRED_DB=$(ORFS_RESULTS)/4_cts.odb DONT_USE_CELLS='$(FLOW_DONT_USE)' $(OPENROAD) \
	  -log $(FLOW_BUILD)/logs/4_3_shift_hold.log $(FLOW_DIR)/cts_shift_hold.tcl
	cp $(ORFS_RESULTS)/4_cts.odb $@

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/keys/grt.key $(FLOW_BUILD)/4_cts.odb
	@echo "Flow: global route"
	$(ORFS_LATE) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $@

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/keys/route.key $(FLOW_BUILD)/5_1_grt.odb
	@echo "Flow: detailed route and filler"
	$(ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@

# Finish the routed database as the router left it
$(FLOW_BUILD)/pre_eco/final.gds: $(FLOW_BUILD)/keys/pre_eco.key $(FLOW_BUILD)/5_route.odb
	@echo "Flow: final database and GDS before the closing ECO"
	$(ORFS_LATE) do-finish do-gds
	mkdir -p $(@D) $(FLOW_BUILD)/synth
	cp $(ORFS_RESULTS)/6_final.odb $(@D)/final.odb
	cp $(ORFS_RESULTS)/6_final.v $(@D)/final.v
	cp $(ORFS_RESULTS)/6_final.sdc $(@D)/final.sdc
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth/1_synth.v
	cp $(ORFS_RESULTS)/6_final.gds $@

# Extract it as sign-off does, in a sign-off run of its own that reads these files
# $(call extract_variant,folder of final.gds): sign-off's SS, TT and FF parasitics in folder/signoff/parasitics
define extract_variant
	cd $(PROJECT_DIR) && signoff run signoff/bluebell_rb.toml -j 4 -D final=$(1) --only parasitics --out $(1)/signoff
	test -s $(1)/signoff/parasitics/SS.spef
	test -s $(1)/signoff/parasitics/FF.spef
endef

$(FLOW_BUILD)/pre_eco/signoff/parasitics/SS.spef: $(FLOW_BUILD)/pre_eco/final.gds
	@echo "Flow: sign-off's parasitics of the routed database"
	$(call extract_variant,$(FLOW_BUILD)/pre_eco)

# Closing ECO with sign-off's parasitics: functional mode, shift mode, then the route (flow/eco_route.tcl)
# Setup repair works through the given percentage of the failing endpoints, worst first.
ECO_TNS_END_PERCENT ?= 100
ECO_RUN = env ECO_SPEF=$(FLOW_BUILD)/pre_eco/signoff/parasitics ECO_REPORTS=$(FLOW_BUILD)/eco \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' ROUTE_THREADS=$(ROUTE_THREADS) ECO_TNS_END_PERCENT=$(ECO_TNS_END_PERCENT) $(OPENROAD)

$(FLOW_BUILD)/eco/1_func.odb: $(FLOW_BUILD)/keys/eco.key $(FLOW_BUILD)/pre_eco/signoff/parasitics/SS.spef
	@echo "Flow: closing ECO in functional mode"
	mkdir -p $(@D)
	ECO_STEP=func ECO_IN=$(FLOW_BUILD)/pre_eco/final.odb ECO_OUT=$@ $(ECO_RUN) -log $(FLOW_BUILD)/logs/7_1_eco_func.log \
	  $(FLOW_DIR)/eco.tcl

$(FLOW_BUILD)/eco/2_shift.odb: $(FLOW_BUILD)/eco/1_func.odb
	@echo "Flow: closing ECO in shift mode"
	ECO_STEP=shift ECO_IN=$< ECO_OUT=$@ $(ECO_RUN) -log $(FLOW_BUILD)/logs/7_2_eco_shift.log $(FLOW_DIR)/eco.tcl

# ECO_ROUTE=all routes every signal net again from its guides; ECO_ROUTE=changed keeps the wires that the ECO left
# alone (flow/eco_route.tcl). The key holds the choice.
ECO_ROUTE ?= all
$(FLOW_BUILD)/eco/3_route.odb: $(FLOW_BUILD)/keys/eco_route.key $(FLOW_BUILD)/eco/2_shift.odb $(FLOW_BUILD)/vars.tcl
	@echo "Flow: closing ECO route"
	ECO_ROUTE=$(ECO_ROUTE) ECO_IN=$(FLOW_BUILD)/eco/2_shift.odb ECO_OUT=$@ $(ECO_RUN) -log $(FLOW_BUILD)/logs/7_3_eco_route.log \
	  $(FLOW_DIR)/eco_route.tcl

# Finish a routed database as a flow variant of its own, with the constraints of the finished database that it
# started from: $(call finish_variant,database,variant,folder,constraints)
define finish_variant
	mkdir -p $(FLOW_BUILD)/orfs/results/asap7/bluebell_rb/$(2)
	rm -f $(FLOW_BUILD)/orfs/results/asap7/bluebell_rb/$(2)/[56]_*
	cp $(1) $(FLOW_BUILD)/orfs/results/asap7/bluebell_rb/$(2)/5_route.odb
	cp $(4) $(FLOW_BUILD)/orfs/results/asap7/bluebell_rb/$(2)/5_route.sdc
	EMPTY_SWIRES_DB=$(FLOW_BUILD)/orfs/results/asap7/bluebell_rb/$(2)/5_route.odb $(OPENROAD) \
	  -log $(FLOW_BUILD)/logs/6_0_empty_swires_$(2).log $(FLOW_DIR)/empty_swires.tcl
	$(ORFS_LATE) FLOW_VARIANT=$(2) do-finish do-gds
	mkdir -p $(3)
	cp $(FLOW_BUILD)/orfs/results/asap7/bluebell_rb/$(2)/6_final.odb $(3)/final.odb
	cp $(FLOW_BUILD)/orfs/results/asap7/bluebell_rb/$(2)/6_final.v $(3)/final.v
	cp $(FLOW_BUILD)/orfs/results/asap7/bluebell_rb/$(2)/6_final.sdc $(3)/final.sdc
	cp $(FLOW_BUILD)/orfs/results/asap7/bluebell_rb/$(2)/6_final.gds $(3)/final.gds
endef

# The repaired and routed database, finished, and extracted as sign-off does
$(FLOW_BUILD)/eco/finished/final.gds: $(FLOW_BUILD)/keys/eco_finish.key $(FLOW_BUILD)/eco/3_route.odb
	@echo "Flow: the closing ECO's routed database, finished"
	$(call finish_variant,$(FLOW_BUILD)/eco/3_route.odb,eco,$(@D),$(FLOW_BUILD)/pre_eco/final.sdc)

$(FLOW_BUILD)/eco/finished/signoff/parasitics/SS.spef: $(FLOW_BUILD)/eco/finished/final.gds
	@echo "Flow: sign-off's parasitics of the closing ECO's routed database"
	$(call extract_variant,$(FLOW_BUILD)/eco/finished)

# Last round: threshold-voltage swaps for setup on the routed database that SWAP_FROM names, with sign-off's parasitics
# of it and no wire changed (flow/eco_swap.tcl decides them in functional mode, flow/eco_swap_shift.tcl leaves off
# those that fail hold in shift mode, and flow/eco_swap_apply.py makes them)
$(FLOW_BUILD)/eco/5_swap.odb: $(FLOW_BUILD)/keys/eco_swap.key $(SWAP_DIR)/signoff/parasitics/SS.spef
	@echo "Flow: closing ECO, threshold-voltage swaps"
	mkdir -p $(FLOW_BUILD)/eco/swap
	ECO_IN=$(SWAP_DIR)/final.odb ECO_SPEF=$(SWAP_DIR)/signoff/parasitics \
	  ECO_REPORTS=$(FLOW_BUILD)/eco/swap DONT_USE_CELLS='$(FLOW_DONT_USE)' $(OPENROAD) \
	  -log $(FLOW_BUILD)/logs/7_4_eco_swap.log $(FLOW_DIR)/eco_swap.tcl
	ECO_IN=$(SWAP_DIR)/final.odb ECO_SPEF=$(SWAP_DIR)/signoff/parasitics \
	  ECO_REPORTS=$(FLOW_BUILD)/eco/swap DONT_USE_CELLS='$(FLOW_DONT_USE)' $(OPENROAD) \
	  -log $(FLOW_BUILD)/logs/7_5_eco_swap_shift.log $(FLOW_DIR)/eco_swap_shift.tcl
	ECO_IN=$(SWAP_DIR)/final.odb ECO_REPORTS=$(FLOW_BUILD)/eco/swap ECO_OUT=$@ openroad -python -exit \
	  $(FLOW_DIR)/eco_swap_apply.py

# The final database, netlist and GDS
$(FLOW_BUILD)/final/final.gds: $(FLOW_BUILD)/keys/final.key $(FLOW_BUILD)/eco/5_swap.odb
	@echo "Flow: final database and GDS after the closing ECO"
	$(call finish_variant,$(FLOW_BUILD)/eco/5_swap.odb,swap,$(@D),$(SWAP_DIR)/final.sdc)
	$(OPENROAD) -log $(FLOW_BUILD)/logs/6_draw.log $(FLOW_DIR)/draw.tcl

# Nets that the closing ECO's route lengthened against the routed database before it, with the same pins
# (flow/eco_detours.py); an analysis, not a stage of the flow
eco-detours: $(FLOW_BUILD)/eco/3_route.odb $(FLOW_BUILD)/pre_eco/final.gds
	BEFORE_DB=$(FLOW_BUILD)/pre_eco/final.odb AFTER_DB=$(FLOW_BUILD)/eco/3_route.odb NETS_OUT=$(FLOW_BUILD)/eco/detours.txt \
	  openroad -python -exit $(FLOW_DIR)/eco_detours.py

# Run through global placement for CI, which stops on unconstrained endpoints, constraints that match nothing,
# illegal macros and unconnected supply pins
$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/keys/place.key $(FLOW_BUILD)/2_4_pdn.odb
	@echo "Flow: global placement"
	PLACE_STOP=global $(OPENROAD) -log $(FLOW_BUILD)/logs/3_1_global_place.log $(FLOW_DIR)/place.tcl

flow-ci: $(FLOW_BUILD)/3_1_global_place.odb
	openroad -python -exit $(PROJECT_DIR)/scripts/check_floorplan.py $(FLOW_BUILD)/3_1_global_place.odb
	echo 'read_db $(FLOW_BUILD)/3_1_global_place.odb; write_verilog $(FLOW_BUILD)/3_1_global_place.v' > $(FLOW_BUILD)/write_netlist.tcl
	$(OPENROAD) $(FLOW_BUILD)/write_netlist.tcl

# Show that the floorplan check fails on a copy with one bank turned away from its channel
flow-check-test: $(FLOW_BUILD)/3_1_global_place.odb
	$(OPENROAD) $(PROJECT_DIR)/tests/cases/turn_bank.tcl
	! openroad -python -exit $(PROJECT_DIR)/scripts/check_floorplan.py $(FLOW_BUILD)/tests/turned_bank.odb \
	  > $(FLOW_BUILD)/tests/turned_bank.log
	grep "FAIL" $(FLOW_BUILD)/tests/turned_bank.log
	grep -q "FAIL  8 filter banks" $(FLOW_BUILD)/tests/turned_bank.log
	@echo "Floorplan check failed on the turned bank, as it should"
