# Physical flow of ussela_pnt from synthesis to the routed block, its views and sign-off

# The including makefile keeps its own default goal.
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)

THREADS ?= 8
FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_STAMPS := $(FLOW_DIR)/stamps
# Synthesis depends on the sources that design.json lists, in their order,
# and not on the rest of design.json, such as the bench's runs.
ifndef FLOW_RTL
FLOW_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
endif
FLOW_SDC := constraints/ussela_pnt_func.sdc constraints/ussela_pnt_shift.sdc constraints/ussela_pnt_common.sdc
FLOW_SETUP := flow/setup.tcl $(FLOW_SDC)

# Registers of the cluster accumulator loops
FLOW_ACCUMULATORS ?= *u_correlator*cluster_sum_*

# The platform's list of unused cells with DFFHQx4 added, which has no scan
# twin. The platform sets this list itself, so only make's command line wins.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The platform's synthesis steps run in order, whatever -j make was given.
ORFS_MAKE = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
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

$(eval $(call content_stamp,synth,$(FLOW_RTL) flow/config.mk flow/canonical_netlist.py,$(FLOW_RTL) $(ORFS_MAKE)))
$(eval $(call content_stamp,floorplan,$(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,grid,$(FLOW_DIR)/2_floorplan.odb flow/power_grid.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,scan,$(FLOW_DIR)/3_grid.odb flow/scan.tcl flow/spares.tcl flow/spare_regions.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,place,$(FLOW_DIR)/4_scan.odb flow/place.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,placed_report,$(FLOW_DIR)/placed.odb flow/report_placed.tcl $(FLOW_SETUP),$(FLOW_ACCUMULATORS)))
$(eval $(call content_stamp,cts,$(FLOW_DIR)/placed.odb flow/cts.tcl flow/shift_hold.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,global_route,$(FLOW_DIR)/5_cts.odb flow/global_route.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,route,$(FLOW_DIR)/6_global_route.odb flow/route.tcl $(FLOW_SETUP),$(FLOW_ROUTE_WNS_LIMIT)))
$(eval $(call content_stamp,eco,$(FLOW_DIR)/6_route.odb flow/route_parasitics.tcl flow/eco.tcl flow/eco_route.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,finish,$(FLOW_DIR)/6_eco.odb flow/finish.tcl flow/final_report.tcl flow/final_shift_report.tcl $(FLOW_SETUP),$(FLOW_ACCUMULATORS)))
$(eval $(call content_stamp,views,$(FLOW_DIR)/6_final.odb flow/views.tcl $(FLOW_SETUP)))

.PHONY: synth floorplan grid scan place placed_report check_floorplan slvt_share flow_ci
.PHONY: cts global_route route eco gds handoff handoff_commit readback final_report clock_report sram_window pair_skew power_sources signoff

synth: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/1_synth.v: $(FLOW_STAMPS)/synth.sum
	@mkdir -p $(FLOW_LOGS)
	$(ORFS_MAKE) do-yosys-canonicalize do-yosys > $(FLOW_LOGS)/1_synth.log 2>&1 || (tail -30 $(FLOW_LOGS)/1_synth.log; exit 1)
	python3 flow/canonical_netlist.py $(FLOW_DIR)/orfs/results/asap7/ussela_pnt/base/1_2_yosys.v $@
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

# Clock tree
# The tree's insertion delay, skew and clock-pin slew are reported at both
# corners on placement estimates, which read the long wires of the feed up
# to 27 ps slower than extracted. They are judged on the routed block at
# sign-off, so the slew limit is left out here.
cts: $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/5_cts.odb: $(FLOW_STAMPS)/cts.sum
	$(call run_stage,cts,7_cts)
	$(call run_stage,shift_hold,7_shift_hold)
	$(call slvt_check,$@)
	-@for corner in slow fast; do \
		CLOCK_ODB=$@ CLOCK_CORNER=$$corner CLOCK_MAX_SLEW= CLOCK_REPORT=$(FLOW_DIR)/reports/5_cts_clock_$$corner.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl > $(FLOW_LOGS)/5_cts_clock_$$corner.log 2>&1; \
		cat $(FLOW_DIR)/reports/5_cts_clock_$$corner.txt; \
	done

# Global routing stops on any overflow.
global_route: $(FLOW_DIR)/6_global_route.odb
$(FLOW_DIR)/6_global_route.odb: $(FLOW_STAMPS)/global_route.sum
	$(call run_stage,global_route,8_global_route)
	$(call slvt_check,$@)
	@cat $(FLOW_DIR)/reports/6_global_route_timing.txt

# Detailed routing starts only when setup at global route is within
# FLOW_ROUTE_WNS_LIMIT ps of met.
FLOW_ROUTE_WNS_LIMIT ?= 50
route: $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/6_route.odb: $(FLOW_STAMPS)/route.sum
	@mkdir -p $(FLOW_LOGS)
	@echo route
	@FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(THREADS) FLOW_ROUTE_WNS_LIMIT=$(FLOW_ROUTE_WNS_LIMIT) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/route.tcl > $(FLOW_LOGS)/9_route.log 2>&1 \
	|| (rm -f $@; tail -20 $(FLOW_LOGS)/9_route.log; exit 1)
	@cat $(FLOW_DIR)/reports/route_markers.txt

# Timing ECO on the routed block, where its extracted timing misses
eco: $(FLOW_DIR)/6_eco.odb
$(FLOW_DIR)/6_eco.odb: $(FLOW_STAMPS)/eco.sum
	$(call run_stage,route_parasitics,9_route_parasitics)
	$(call run_stage,eco,9_eco)
	@rm -f $(FLOW_DIR)/eco_retry_cells.txt
	$(eco_route)
	@cat $(FLOW_DIR)/reports/6_route_shift_timing.txt $(FLOW_DIR)/reports/route_markers.txt

# The ECO's detailed route, in up to three sessions: exit code 2 asks for
# another from the ECO's database (see eco_route.tcl).
eco_route = @for attempt in 1 2 3; do echo "eco_route $$attempt"; \
	FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/eco_route.tcl > $(FLOW_LOGS)/9_eco_route_$$attempt.log 2>&1; \
	status=$$?; [ $$status -eq 0 ] && break; \
	tail -5 $(FLOW_LOGS)/9_eco_route_$$attempt.log; \
	if [ $$status -ne 2 ] || [ $$attempt -eq 3 ]; then rm -f $@; exit 1; fi; \
	done

# Fill and the final database, then its extracted timing and picture
$(FLOW_DIR)/6_final.odb: $(FLOW_STAMPS)/finish.sum
	$(call run_stage,finish,10_finish)
	$(call final_reports,$@)
	$(call slvt_check,$@)

# Extracted timing of the routed block in both modes, one corner a session.
# The slow corner comes first, since its session extracts the parasitics;
# the other five sessions then run side by side.
FINAL_CORNERS := slow typical fast
run_final_report = echo "$(1) $$corner"; \
	FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(THREADS) FLOW_CORNER=$$corner FLOW_ACCUMULATORS="$(FLOW_ACCUMULATORS)" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/$(1).tcl > $(FLOW_LOGS)/11_$(1)_$$corner.log 2>&1 \
	|| { rm -f $(2); tail -20 $(FLOW_LOGS)/11_$(1)_$$corner.log; exit 1; }
final_reports = @mkdir -p $(FLOW_LOGS) $(FLOW_DIR)/reports; \
	corner=slow; $(call run_final_report,final_report,$(1)); \
	pids=""; \
	for corner in $(filter-out slow,$(FINAL_CORNERS)); do ( $(call run_final_report,final_report,$(1)) ) & pids="$$pids $$!"; done; \
	for corner in $(FINAL_CORNERS); do ( $(call run_final_report,final_shift_report,$(1)) ) & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || exit 1; done; \
	cd $(FLOW_DIR)/reports && cat $(FINAL_CORNERS:%=6_final_timing_%.txt) 6_final_cells.txt > 6_final_summary.txt \
	&& cat $(FINAL_CORNERS:%=6_final_shift_timing_%.txt) > 6_final_shift_timing.txt \
	&& cat 6_final_summary.txt 6_final_shift_timing.txt

# The reports alone, on the final database as it stands
final_report: $(FLOW_DIR)/6_final.odb
	$(call final_reports,)

# GDS
# KLayout reads the DEF with the platform's layer map and keeps the cells as
# instances of the kit's GDS. The technology file names its LEFs relative
# to the DEF's folder, or the GDS loses its vias. The SRAMs have no GDS.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_PLATFORM)/lef/fakeram7_256x256.lef \
	$(FLOW_PLATFORM)/lef/fakeram_256x64.lef
FLOW_GDS := $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# The finish stage writes the DEF beside the database.
$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.odb ;

gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
		--output $(FLOW_DIR)/objects/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=ussela_pnt \
		-rd in_def=$(FLOW_DIR)/6_final.def -rd in_files="$(FLOW_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(FLOW_DIR)/objects/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/12_gds.log 2>&1 \
		|| (rm -f $@; tail -20 $(FLOW_LOGS)/12_gds.log; exit 1)
	@grep -E "ERROR|WARNING" $(FLOW_LOGS)/12_gds.log || true

# Hand-off views
# Each view is written in a session of its own, and each corner too, so that
# no corner's figures leak into another's. The SDC of each mode is written
# at each corner, since its port delays are resolved against that corner's
# clock arrival.
HANDOFF_DIR ?= build/handoff
HANDOFF_PROCESSES := SS TT FF
HANDOFF_MODES := func shift
handoff_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
HANDOFF_VIEWS := $(HANDOFF_DIR)/ussela_pnt.gds $(HANDOFF_DIR)/ussela_pnt.lef $(HANDOFF_DIR)/ussela_pnt.v \
	$(HANDOFF_PROCESSES:%=$(HANDOFF_DIR)/ussela_pnt_%.spef) \
	$(HANDOFF_PROCESSES:%=$(HANDOFF_DIR)/ussela_pnt_%.lib) \
	$(HANDOFF_PROCESSES:%=$(HANDOFF_DIR)/ussela_pnt_late_%.lib) \
	$(HANDOFF_PROCESSES:%=$(HANDOFF_DIR)/ussela_pnt_early_%.lib) \
	$(HANDOFF_PROCESSES:%=$(HANDOFF_DIR)/reports/ussela_pnt_func_%_slews.txt) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PROCESSES:%=$(HANDOFF_DIR)/ussela_pnt_$(mode)_%.sdc)) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PROCESSES:%=$(HANDOFF_DIR)/reports/ussela_pnt_$(mode)_%.rpt))

run_view = @mkdir -p $(FLOW_LOGS) $(HANDOFF_DIR); echo "view $(notdir $@)"; \
	FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(THREADS) FLOW_HANDOFF=$(HANDOFF_DIR) $(1) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/views.tcl > $(FLOW_LOGS)/view_$(notdir $@).log 2>&1 \
	|| (rm -f $@; tail -20 $(FLOW_LOGS)/view_$(notdir $@).log; exit 1)

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/ussela_pnt.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/ussela_pnt.lef: $(FLOW_STAMPS)/views.sum
	$(call run_view,FLOW_VIEW=lef)

$(HANDOFF_DIR)/ussela_pnt.v: $(FLOW_STAMPS)/views.sum
	$(call run_view,FLOW_VIEW=netlist)

$(HANDOFF_DIR)/ussela_pnt_%.spef: $(FLOW_STAMPS)/views.sum
	$(call run_view,FLOW_VIEW=spef FLOW_CORNER=$(call handoff_corner,$*))

$(HANDOFF_DIR)/ussela_pnt_%.lib: $(HANDOFF_DIR)/ussela_pnt_%.spef
	$(call run_view,FLOW_VIEW=liberty FLOW_CORNER=$(call handoff_corner,$*))

# The late and early views come from one session, which takes the input
# slews that the functional timing report writes beside it.
$(HANDOFF_DIR)/ussela_pnt_late_%.lib $(HANDOFF_DIR)/ussela_pnt_early_%.lib: $(HANDOFF_DIR)/ussela_pnt_%.spef \
	$(HANDOFF_DIR)/reports/ussela_pnt_func_%_slews.txt
	$(call run_view,FLOW_VIEW=derated FLOW_CORNER=$(call handoff_corner,$*))

$(HANDOFF_DIR)/ussela_pnt_func_%.sdc: $(HANDOFF_DIR)/ussela_pnt_%.spef
	$(call run_view,FLOW_VIEW=sdc FLOW_MODE=func FLOW_CORNER=$(call handoff_corner,$*))

$(HANDOFF_DIR)/ussela_pnt_shift_%.sdc: $(HANDOFF_DIR)/ussela_pnt_%.spef
	$(call run_view,FLOW_VIEW=sdc FLOW_MODE=shift FLOW_CORNER=$(call handoff_corner,$*))

$(HANDOFF_DIR)/reports/ussela_pnt_func_%.rpt $(HANDOFF_DIR)/reports/ussela_pnt_func_%_slews.txt: $(HANDOFF_DIR)/ussela_pnt_%.spef
	$(call run_view,FLOW_VIEW=timing FLOW_MODE=func FLOW_CORNER=$(call handoff_corner,$*))

$(HANDOFF_DIR)/reports/ussela_pnt_shift_%.rpt: $(HANDOFF_DIR)/ussela_pnt_%.spef
	$(call run_view,FLOW_VIEW=timing FLOW_MODE=shift FLOW_CORNER=$(call handoff_corner,$*))

# Committed views
# The block's LEF and Liberty stand in handoff/ for integration. Each built
# view begins with its own header, so the copies equal the built files, as
# sign-off's rebuilt check compares them.
HANDOFF_COMMITTED := ussela_pnt.lef $(HANDOFF_PROCESSES:%=ussela_pnt_%.lib) \
	$(HANDOFF_PROCESSES:%=ussela_pnt_late_%.lib) $(HANDOFF_PROCESSES:%=ussela_pnt_early_%.lib)
HANDOFF_COMMIT_DIR ?= handoff
handoff_commit: $(HANDOFF_COMMITTED:%=$(HANDOFF_DIR)/%)
	@mkdir -p $(HANDOFF_COMMIT_DIR)
	@for view in $(HANDOFF_COMMITTED); do \
		head -3 $(HANDOFF_DIR)/$$view | grep -q "generated by make handoff" || { echo "$$view has no header"; exit 1; }; \
		cp $(HANDOFF_DIR)/$$view $(HANDOFF_COMMIT_DIR)/$$view; \
	done
	@ls -l $(HANDOFF_COMMITTED:%=$(HANDOFF_COMMIT_DIR)/%)

# Read-back of the views by an integrator: two instances side by side, the
# LEF with the kit's technology LEF, and the nominal Liberty and the late
# and early pair with the functional mode's budgets at each corner, one
# corner a session. The pair is then timed in one instance and held to the
# block's own port slack.
READBACK_DIR ?= build/readback
READBACK_VIEWS := $(HANDOFF_DIR)/ussela_pnt.lef $(HANDOFF_PROCESSES:%=$(HANDOFF_DIR)/ussela_pnt_%.lib) \
	$(HANDOFF_PROCESSES:%=$(HANDOFF_DIR)/ussela_pnt_late_%.lib) $(HANDOFF_PROCESSES:%=$(HANDOFF_DIR)/ussela_pnt_early_%.lib) \
	$(HANDOFF_PROCESSES:%=$(HANDOFF_DIR)/ussela_pnt_func_%.sdc) $(HANDOFF_PROCESSES:%=$(HANDOFF_DIR)/reports/ussela_pnt_func_%.rpt)
readback: $(READBACK_VIEWS) tests/integration/two_instances.v tests/integration/one_instance.v tests/integration/readback.tcl \
	scripts/model_compare.tcl
	@mkdir -p $(READBACK_DIR)
	@status=0; for process in $(HANDOFF_PROCESSES); do \
		rm -f $(READBACK_DIR)/readback_*$$process.*; \
		for run in nominal,2 derated,2 derated,1; do \
			liberty=$${run%,*}; carriers=$${run#*,}; log=$(READBACK_DIR)/readback_$${liberty}_$${carriers}_$$process.log; \
			READBACK_LIBERTY=$$liberty READBACK_CARRIERS=$$carriers READBACK_PROCESS=$$process READBACK_VIEWS=$(HANDOFF_DIR) \
			READBACK_DIR=$(READBACK_DIR) FLOW_HOME=$(FLOW_HOME) \
			$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) tests/integration/readback.tcl > $$log 2>&1 \
			|| { status=1; echo "read-back of the $$liberty views, $$carriers carriers, at $$process failed"; tail -5 $$log; }; \
		done; \
		cat $(READBACK_DIR)/readback_derated_$$process.txt 2>/dev/null; \
	done; \
	tclsh scripts/model_compare.tcl $(HANDOFF_DIR)/reports $(READBACK_DIR) derated || status=1; \
	exit $$status

# Insertion delay and skew of core_clk in both modes at every corner on the
# routed block, with the hand-off parasitics, and the slew at every pin of
# both clock trees by kind of pin, each pin held to 82.4 ps at SS
CLOCK_ODB ?= $(FLOW_DIR)/6_final.odb
CLOCK_REPORT_DIR ?= $(FLOW_DIR)/reports
clock_report: $(CLOCK_ODB) $(HANDOFF_PROCESSES:%=$(HANDOFF_DIR)/ussela_pnt_%.spef)
	@mkdir -p $(FLOW_LOGS) $(CLOCK_REPORT_DIR)
	@status=0; for mode in func shift; do for process in $(HANDOFF_PROCESSES); do \
		corner=$$(case $$process in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac); \
		rm -f $(CLOCK_REPORT_DIR)/clock_$${mode}_$$corner.txt $(CLOCK_REPORT_DIR)/clock_slew_$${mode}_$$corner.txt; \
		CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_SPEF=$(HANDOFF_DIR)/ussela_pnt_$$process.spef \
		CLOCK_REPORT=$(CLOCK_REPORT_DIR)/clock_$${mode}_$$corner.txt CLOCK_SLEW_REPORT=$(CLOCK_REPORT_DIR)/clock_slew_$${mode}_$$corner.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl > $(FLOW_LOGS)/clock_report_$${mode}_$$corner.log 2>&1 || status=1; \
		cat $(CLOCK_REPORT_DIR)/clock_$${mode}_$$corner.txt $(CLOCK_REPORT_DIR)/clock_slew_$${mode}_$$corner.txt 2>/dev/null \
			|| tail -3 $(FLOW_LOGS)/clock_report_$${mode}_$$corner.log; \
	done; done; exit $$status

# Clock window of each SRAM from its own paths at SS and FF, and the timer's
# skew of related register pairs at SS in both modes, on the routed block with
# the hand-off parasitics. Both scripts take the build folder that holds
# FLOW_DIR and HANDOFF_DIR.
BUILD_DIR ?= $(patsubst %/,%,$(dir $(FLOW_DIR)))
sram_window: $(FLOW_DIR)/6_final.odb $(HANDOFF_DIR)/ussela_pnt_SS.spef $(HANDOFF_DIR)/ussela_pnt_FF.spef
	@mkdir -p $(FLOW_LOGS) $(FLOW_DIR)/reports
	WINDOW_BUILD=$(BUILD_DIR) WINDOW_REPORT=$(FLOW_DIR)/reports/sram_window.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/sram_window.tcl > $(FLOW_LOGS)/sram_window.log 2>&1 \
		|| (tail -20 $(FLOW_LOGS)/sram_window.log; exit 1)
	@cat $(FLOW_DIR)/reports/sram_window.txt

pair_skew: $(FLOW_DIR)/6_final.odb $(HANDOFF_DIR)/ussela_pnt_SS.spef
	@mkdir -p $(FLOW_LOGS) $(FLOW_DIR)/reports
	SKEW_BUILD=$(BUILD_DIR) SKEW_REPORT=$(FLOW_DIR)/reports/pair_skew.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/pair_skew.tcl > $(FLOW_LOGS)/pair_skew.log 2>&1 \
		|| (tail -20 $(FLOW_LOGS)/pair_skew.log; exit 1)
	@cat $(FLOW_DIR)/reports/pair_skew.txt

# Sign-off
# make signoff runs the sign-off command on the routed block and, beside it,
# the project's own checks on the same database and views. Every part runs,
# and the target fails if any of them fails. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from the run.
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/ussela_pnt.toml
SIGNOFF_OUT ?= build/signoff/ussela_pnt
SIGNOFF_FLAGS ?=
own_check = $(MAKE) --no-print-directory -o $(FLOW_DIR)/6_final.odb $(1) || status=1
signoff: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(HANDOFF_VIEWS)
	@mkdir -p $(FLOW_LOGS); status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) > $(FLOW_LOGS)/signoff_run.log 2>&1 & signoff_pid=$$!; \
	$(call own_check,clock_report CLOCK_ODB=$(FLOW_DIR)/6_final.odb); \
	$(call own_check,sram_window); \
	$(call own_check,pair_skew); \
	$(call own_check,slvt_share SLVT_CHECK_ODB=$(FLOW_DIR)/6_final.odb); \
	$(call own_check,check_floorplan CHECK_ODB=$(FLOW_DIR)/6_final.odb); \
	$(call own_check,spare_check SPARE_ODB=$(FLOW_DIR)/6_final.odb); \
	bash scripts/scan_shift.sh $(HANDOFF_DIR)/ussela_pnt.v || status=1; \
	bash scripts/four_state.sh || status=1; \
	bash scripts/four_state.sh $(HANDOFF_DIR)/ussela_pnt.v || status=1; \
	$(call own_check,readback); \
	wait $$signoff_pid || status=1; \
	cat $(FLOW_LOGS)/signoff_run.log; \
	exit $$status

# Package bump feed points for the static drop, from the power grid
power_sources: $(FLOW_DIR)/3_grid.odb
	@mkdir -p $(FLOW_LOGS)
	SOURCES_ODB=$< SOURCES_TOML=signoff/power_sources.toml $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl \
		> $(FLOW_LOGS)/power_sources.log 2>&1 || (tail -5 $(FLOW_LOGS)/power_sources.log; exit 1)
	@git diff --stat -- signoff/power_sources.toml

# Floorplan and scan targets on the placed block, or on CHECK_ODB
CHECK_ODB ?= $(FLOW_DIR)/placed.odb
check_floorplan: $(CHECK_ODB)
	@mkdir -p $(FLOW_LOGS)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1 \
	|| (grep -E "FAIL|Error" $(FLOW_LOGS)/check_floorplan.log; exit 1)
	@tail -1 $(FLOW_LOGS)/check_floorplan.log

# Spare cells of SPARE_ODB against the scan stage's database that made them,
# and against SPARE_CHANGES, the connection list of a metal-only ECO
SPARE_ODB ?= $(FLOW_DIR)/6_final.odb
SPARE_REFERENCE ?= $(FLOW_DIR)/4_scan.odb
SPARE_CHANGES ?=
SPARE_REPORT ?= $(FLOW_DIR)/reports/spare_check.txt
.PHONY: spare_check
spare_check: $(SPARE_ODB) $(SPARE_REFERENCE) flow/spares.tcl $(SPARE_CHANGES)
	@mkdir -p $(dir $(SPARE_REPORT))
	@rm -f $(SPARE_REPORT); \
	SPARE_ODB=$(SPARE_ODB) SPARE_REFERENCE=$(SPARE_REFERENCE) SPARE_CHANGES=$(SPARE_CHANGES) SPARE_REPORT=$(SPARE_REPORT) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/spare_check.tcl > $(SPARE_REPORT:.txt=.log) 2>&1; \
	status=$$?; cat $(SPARE_REPORT) 2>/dev/null || tail -5 $(SPARE_REPORT:.txt=.log); exit $$status

SLVT_CHECK_ODB ?= $(FLOW_DIR)/placed.odb
slvt_share: $(SLVT_CHECK_ODB)
	@mkdir -p $(FLOW_LOGS)
	@SLVT_ODB=$< $(OPENROAD) -no_init -no_splash -exit scripts/slvt_share.tcl > $(FLOW_LOGS)/slvt_share.log 2>&1; \
	status=$$?; tail -1 $(FLOW_LOGS)/slvt_share.log; exit $$status

# What CI runs at every landing
flow_ci: place check_floorplan placed_report

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
