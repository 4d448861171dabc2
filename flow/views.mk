# Hand-off views

VIEWS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS ?= build/views/a0
VIEWS_DIR = $(abspath $(VIEWS))
VIEWS_CORNERS := SS TT FF
VIEWS_OPENROAD = env QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 4

# Take the database from DB on the command line, or A0's final database, with its netlist and GDS beside it
VIEWS_DB = $(abspath $(if $(filter command line,$(origin DB)),$(DB),$(VIEWS_PROJECT)/build/flow/final/final.odb))
VIEWS_GDS = $(VIEWS_DB:.odb=.gds)
VIEWS_SPEF_DIR = $(abspath $(or $(SPEF_DIR),$(VIEWS_PROJECT)/build/signoff/bluebell_rb/parasitics))
VIEWS_SDC = $(VIEWS_PROJECT)/constraints

VIEWS_FILES = $(VIEWS_DIR)/bluebell_rb.gds $(VIEWS_DIR)/bluebell_rb.lef $(VIEWS_DIR)/bluebell_rb.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/bluebell_rb_$(corner).lib $(VIEWS_DIR)/bluebell_rb_$(corner).spef) \
  $(VIEWS_DIR)/bluebell_rb_func.sdc $(VIEWS_DIR)/bluebell_rb_shift.sdc

.PHONY: views views-check views-check-test

views: $(VIEWS_FILES)
	@{ echo "database $(VIEWS_DB)"; echo "parasitics $(VIEWS_SPEF_DIR)"; \
	   echo "commit $$(git -C $(VIEWS_PROJECT) rev-parse --short HEAD)$$(git -C $(VIEWS_PROJECT) diff --quiet HEAD || echo ' with changes')"; \
	   cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_FILES)) bluebell_rb.pg.v; } > $(VIEWS_DIR)/sources.txt
	@echo "Views: $(VIEWS_DIR) from $(VIEWS_DB)"

# Take the database as written with its GDS, which is how the flow's final stage writes A0's
$(VIEWS_DB): $(VIEWS_GDS)

# Copy the GDS and sign-off's parasitics
$(VIEWS_DIR)/bluebell_rb.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/bluebell_rb_%.spef: $(VIEWS_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# Write the abstract and the netlists from the database
$(VIEWS_DIR)/bluebell_rb.lef $(VIEWS_DIR)/bluebell_rb.v &: $(VIEWS_DB) $(VIEWS_PROJECT)/flow/views_layout.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_DIR)/bluebell_rb.lef VIEWS_NETLIST=$(VIEWS_DIR)/bluebell_rb.v \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/layout.log $(VIEWS_PROJECT)/flow/views_layout.tcl

# Write each corner's timing model in a session of its own, and the functional SDC at SS
# With several corners loaded, the fast model got the slow corner's clock-to-output.
$(VIEWS_DIR)/bluebell_rb_%.lib: $(VIEWS_DB) $(VIEWS_SPEF_DIR)/%.spef $(VIEWS_PROJECT)/flow/views_timing.tcl $(VIEWS_PROJECT)/flow/clock_gate_arcs.tcl \
  $(VIEWS_SDC)/func_views.sdc $(VIEWS_SDC)/func.sdc
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$* VIEWS_MODE=func VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$*.spef VIEWS_LIB=$@ \
	  $(if $(filter SS,$*),VIEWS_SDC=$(VIEWS_DIR)/bluebell_rb_func.sdc) \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/func_$*.log $(VIEWS_PROJECT)/flow/views_timing.tcl

$(VIEWS_DIR)/bluebell_rb_func.sdc: $(VIEWS_DIR)/bluebell_rb_SS.lib
	@test -f $@

$(VIEWS_DIR)/bluebell_rb_shift.sdc: $(VIEWS_DB) $(VIEWS_SPEF_DIR)/SS.spef $(VIEWS_PROJECT)/flow/views_timing.tcl $(VIEWS_PROJECT)/flow/clock_gate_arcs.tcl \
  $(VIEWS_SDC)/shift_views.sdc $(VIEWS_SDC)/shift.sdc
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=SS VIEWS_MODE=shift VIEWS_SPEF=$(VIEWS_SPEF_DIR)/SS.spef VIEWS_SDC=$@ \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/shift_SS.log $(VIEWS_PROJECT)/flow/views_timing.tcl

# Time the ports of the flat block at each corner, and compare the models with it
VIEWS_CHECK = $(VIEWS_DIR)/check
views-check: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/bluebell_rb_$(corner).lib $(VIEWS_CHECK)/flat_$(corner).tsv)
	python3 $(VIEWS_PROJECT)/scripts/check_views.py \
	  $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_DIR)/bluebell_rb_$(corner).lib,$(VIEWS_CHECK)/flat_$(corner).tsv)

$(VIEWS_CHECK)/flat_%.tsv: $(VIEWS_DB) $(VIEWS_SPEF_DIR)/%.spef $(VIEWS_PROJECT)/scripts/views_flat_timing.tcl $(VIEWS_PROJECT)/flow/clock_gate_arcs.tcl \
  $(VIEWS_SDC)/func.sdc
	@mkdir -p $(@D)
	DB=$(VIEWS_DB) CORNER=$* SPEF=$(VIEWS_SPEF_DIR)/$*.spef FLAT_TIMING=$@ \
	  $(VIEWS_OPENROAD) -log $(@D)/flat_$*.log $(VIEWS_PROJECT)/scripts/views_flat_timing.tcl

# Show that the check fails on an SS model written from the functional SDC itself, with its drivers and loads
views-check-test: $(VIEWS_CHECK)/flat_SS.tsv
	@mkdir -p $(VIEWS_CHECK)/tests
	DB=$(VIEWS_DB) SPEF=$(VIEWS_SPEF_DIR)/SS.spef TEST_LIB=$(VIEWS_CHECK)/tests/mode_sdc_SS.lib \
	  $(VIEWS_OPENROAD) -log $(VIEWS_CHECK)/tests/mode_sdc_SS.log $(VIEWS_PROJECT)/tests/cases/views_mode_sdc.tcl
	! python3 $(VIEWS_PROJECT)/scripts/check_views.py SS=$(VIEWS_CHECK)/tests/mode_sdc_SS.lib,$< \
	  > $(VIEWS_CHECK)/tests/mode_sdc_SS.txt
	grep "^FAIL" $(VIEWS_CHECK)/tests/mode_sdc_SS.txt
	grep -q "^FAIL  SS clock-to-output" $(VIEWS_CHECK)/tests/mode_sdc_SS.txt
	@echo "View check failed on the model written from the functional SDC, as it should"
