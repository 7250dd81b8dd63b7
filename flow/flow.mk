# Physical flow of ussela_pnt through placement

# The including makefile keeps its own default goal.
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)

THREADS ?= 8
FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_STAMPS := $(FLOW_DIR)/stamps
ifndef FLOW_RTL
FLOW_RTL := design.json $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
endif
FLOW_SDC := constraints/ussela_pnt_func.sdc constraints/ussela_pnt_shift.sdc constraints/ussela_pnt_common.sdc
FLOW_SETUP := flow/setup.tcl $(FLOW_SDC)

# Registers of the cluster accumulator loops
FLOW_ACCUMULATORS ?= *u_correlator*cluster_sum_*

# The platform's list of unused cells with DFFHQx4 added, which has no scan
# twin. The platform sets this list itself, so only make's command line wins.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR)/orfs) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# Run an OpenROAD stage with its log
run_stage = @mkdir -p $(FLOW_LOGS); echo "$(1)"; \
	FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(THREADS) FLOW_ACCUMULATORS="$(FLOW_ACCUMULATORS)" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/$(1).tcl > $(FLOW_LOGS)/$(2).log 2>&1 \
	|| (rm -f $@; tail -20 $(FLOW_LOGS)/$(2).log; exit 1)

# SLVT share after a stage that sizes cells
slvt_check = @SLVT_ODB=$(1) $(OPENROAD) -no_init -no_splash -exit scripts/slvt_share.tcl > $(FLOW_LOGS)/slvt_share.log 2>&1 \
	&& tail -1 $(FLOW_LOGS)/slvt_share.log || (rm -f $(1); tail -3 $(FLOW_LOGS)/slvt_share.log; exit 1)

# A stage runs again when the content of its inputs changes. Each stamp holds
# the checksums of its inputs and is rewritten only when they differ.
define content_stamp
$(FLOW_STAMPS)/$(1).sum: $(2) flow_force
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out flow_force,$$^) > $$@.new
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: flow_force
flow_force:

$(eval $(call content_stamp,synth,$(FLOW_RTL) flow/config.mk,$(ORFS_MAKE)))
$(eval $(call content_stamp,floorplan,$(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,grid,$(FLOW_DIR)/2_floorplan.odb flow/power_grid.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,scan,$(FLOW_DIR)/3_grid.odb flow/scan.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,place,$(FLOW_DIR)/4_scan.odb flow/place.tcl scripts/slvt_share.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,placed_report,$(FLOW_DIR)/placed.odb flow/report_placed.tcl $(FLOW_SETUP),$(FLOW_ACCUMULATORS)))

.PHONY: synth floorplan grid scan place placed_report check_floorplan slvt_share flow_ci

synth: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/1_synth.v: $(FLOW_STAMPS)/synth.sum
	@mkdir -p $(FLOW_LOGS)
	$(ORFS_MAKE) do-yosys-canonicalize do-yosys > $(FLOW_LOGS)/1_synth.log 2>&1 || (tail -30 $(FLOW_LOGS)/1_synth.log; exit 1)
	cp $(FLOW_DIR)/orfs/results/asap7/ussela_pnt/base/1_2_yosys.v $@
	cp $(FLOW_DIR)/orfs/reports/asap7/ussela_pnt/base/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt
	grep -m1 "cells$$" $(FLOW_DIR)/1_synth_stat.txt

floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sum
	$(call run_stage,floorplan,2_floorplan)

grid: $(FLOW_DIR)/3_grid.odb
$(FLOW_DIR)/3_grid.odb: $(FLOW_STAMPS)/grid.sum
	@mkdir -p $(FLOW_DIR)/reports
	$(call run_stage,power_grid,3_grid)

scan: $(FLOW_DIR)/4_scan.odb
$(FLOW_DIR)/4_scan.odb: $(FLOW_STAMPS)/scan.sum
	$(call run_stage,scan,4_scan)

place: $(FLOW_DIR)/placed.odb
$(FLOW_DIR)/placed.odb: $(FLOW_STAMPS)/place.sum
	$(call run_stage,place,5_place)
	$(call slvt_check,$@)


placed_report: $(FLOW_DIR)/reports/placed_summary.txt
$(FLOW_DIR)/reports/placed_summary.txt: $(FLOW_STAMPS)/placed_report.sum
	@mkdir -p $(FLOW_DIR)/reports
	$(call run_stage,report_placed,6_placed_report)
	@cat $@

# Floorplan and scan targets on the placed block, or on CHECK_ODB
CHECK_ODB ?= $(FLOW_DIR)/placed.odb
check_floorplan: $(CHECK_ODB)
	@mkdir -p $(FLOW_LOGS)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1 \
	|| (grep -E "FAIL|Error" $(FLOW_LOGS)/check_floorplan.log; exit 1)
	@tail -1 $(FLOW_LOGS)/check_floorplan.log

slvt_share: $(FLOW_DIR)/placed.odb
	$(call slvt_check,$<)

# What CI runs at every landing
flow_ci: place check_floorplan placed_report

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
