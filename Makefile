THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

DESIGN := lombok_trs
OUT := $(BUILD)/$(DESIGN)
PLATFORM_TCL := $(BUILD)/platform/platform.tcl
NETLIST := $(BUILD)/synth/$(DESIGN).synth.v
KIT := $(FLOW_HOME)/platforms/asap7
KIT_FILES := $(KIT)/config.mk $(KIT)/lef $(KIT)/lib/NLDM

# A step reruns only when the content of its inputs or its command changed.
export STAMPS := $(BUILD)/stamps
STEP := bash flow/step.sh
OPENROAD := openroad -no_init -exit -threads $(THREADS)
SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(THREADS)
# Yosys 0.69 runs some passes on several threads. Reading the RTL four times
# side by side with them, it crashed (SIGSEGV) in 4 of 12 reads and hung in 1;
# with one thread it finished 16 of 16. Every Yosys run that make starts,
# sign-off's own included, therefore runs on one thread.
export YOSYS_MAX_THREADS := 1

.PHONY: all platform synth sdc floorplan scan pdn gplace place cts groute droute eco final views views-slow views-typical views-fast model bench latency early \
  fpcheck ci signoff clean

all: place

# TECHNOLOGY SET-UP
platform:
	@$(STEP) platform $(BUILD)/platform.log "$(PLATFORM_TCL)" \
	  "flow/tech flow/block constraints $(KIT_FILES)" \
	  tclsh flow/tech/setup.tcl $(BUILD)/platform

# SYNTHESIS
synth: platform
	@$(STEP) synth $(BUILD)/synth/synth.log "$(NETLIST)" \
	  "rtl flow/synth/config.mk flow/synth/canonicalize.tcl flow/synth/clock_gate.tcl flow/synth/clock_gate.v flow/synth/run.sh \
	   flow/tech/dont_use.txt $(KIT_FILES)" \
	  env BUILD=$(BUILD) THREADS=$(THREADS) bash flow/synth/run.sh
	@$(STEP) cells $(BUILD)/synth/cells.log "$(BUILD)/synth/cells_by_unit.txt" \
	  "flow/synth/cell_report.tcl $(NETLIST) $(BUILD)/platform" \
	  env PLATFORM_TCL=$(PLATFORM_TCL) NETLIST=$(NETLIST) REPORT=$(BUILD)/synth/cells_by_unit.txt \
	  $(OPENROAD) flow/synth/cell_report.tcl
	@sed -n '/^SLVT share/,$$p' $(BUILD)/synth/cells_by_unit.txt

sdc: synth
	@$(STEP) sdc $(BUILD)/synth/sdc.log "" \
	  "constraints flow/synth/check_sdc.tcl flow/synth/check_sdc.sh $(NETLIST) $(BUILD)/platform" \
	  env PLATFORM_TCL=$(PLATFORM_TCL) NETLIST=$(NETLIST) REPORT_DIR=$(BUILD)/synth bash flow/synth/check_sdc.sh

# STAGES
# Each stage reads IN and writes OUT, a log and a report folder in $(OUT).
# A stage's inputs are its own script, the shared set-up, the constraints, the
# run-time platform and its input database, so a new later stage reruns nothing.
STAGE_INPUTS = flow/scripts/$(1).tcl flow/scripts/stage_common.tcl constraints $(BUILD)/platform

define stage
	@$(STEP) $(1) $(OUT)/$(1).log "$(OUT)/$(4)" "$(call STAGE_INPUTS,$(2)) $(3)" \
	  env IN=$(3) OUT=$(OUT)/$(4) REPORT_DIR=$(OUT)/reports/$(1) PLATFORM_TCL=$(PLATFORM_TCL) \
	  $(OPENROAD) flow/scripts/$(2).tcl
endef

floorplan: synth
	$(call stage,floorplan,floorplan,$(NETLIST),2_floorplan.odb)

scan: floorplan
	$(call stage,scan,scan_swap,$(OUT)/2_floorplan.odb,2_scan.odb)

pdn: scan
	$(call stage,pdn,pdn,$(OUT)/2_scan.odb,2_pdn.odb)

gplace: pdn
	$(call stage,gplace,global_place,$(OUT)/2_pdn.odb,3_1_gplace.odb)

place: gplace
	$(call stage,place,place,$(OUT)/3_1_gplace.odb,3_place.odb)

# The stages after placement read the kit's extraction rules or the shared
# corner set-up as well, each as its fifth argument.
RCX_RULES := $(KIT)/rcx_patterns.rules
ROUTE_COMMON := flow/scripts/route_common.tcl

# The detailed router's memory grew by 15 GB for every tenth of its first
# pass under the C library's allocator (34 GB at a fifth, on 6 threads), so the
# stages that route in detail run with jemalloc where the machine has it.
JEMALLOC := $(firstword $(wildcard /lib/x86_64-linux-gnu/libjemalloc.so.2 /usr/lib/x86_64-linux-gnu/libjemalloc.so.2))
# The ECO's edits and its report run with the C library's allocator: on run
# 018's route the ECO stage stopped twice with signal 11 under jemalloc, in
# the timer's first report after reading the SPEF, and passed without it. Its
# detailed route is a stage of its own with jemalloc: under the C allocator
# it took 48 GB and 16 GB of swap within a fifth of its first pass (run 020).
STAGE_ENV_droute = $(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC)) DRT_END_ITER=$(DRT_END_ITER)
STAGE_ENV_eco_route = $(STAGE_ENV_droute)
# ECO_EDITS = 0 runs the ECO stages without edits, so that the routed
# database goes on to fill and GDS as it is: run 020's ECO route stopped on a
# pin without an access point (DRT-1231) that the stage could not name.
ECO_EDITS ?= 1
STAGE_ENV_eco = ECO_EDITS=$(ECO_EDITS) ROUTE_DRC=$(OUT)/reports/droute/droute_drc.rpt

# The detailed route needs most of the machine's memory, so nothing big runs
# beside it and it takes more of the cores, at a count of its own that is
# pinned like THREADS. Its memory does not follow the thread count: on run
# 021's global route the first pass held 16.4 and 30.2 GB at a tenth and a
# fifth with 4 threads, against 18.1 and 31.6 GB with 12. The router keeps
# every worker of a batch until the batch ends, and the ECO route, which
# reroutes a few hundred nets, peaked as high (47.5 GB) as the whole route
# (47.8 GB), so the peak needs about 48 GB of memory and swap together.
# Its passes are numbered from 0 and stop after pass DRT_END_ITER (the
# router's own limit is 64), so that a run ends inside a working day:
# DRT_END_ITER = 1 runs two passes. The violations left are counted by the
# stage and by the sign-off.
ROUTE_THREADS ?= 12
DRT_END_ITER ?= 5
OPENROAD_droute := openroad -no_init -exit -threads $(ROUTE_THREADS)
# The ECO route runs each try in a process of its own (eco_route.sh).
OPENROAD_eco_route := env ROUTE_THREADS=$(ROUTE_THREADS) bash flow/scripts/eco_route.sh

define late_stage
	@$(STEP) $(1) $(OUT)/$(1).log "$(OUT)/$(4)" "$(call STAGE_INPUTS,$(2)) $(3) $(5)" \
	  env $(STAGE_ENV_$(1)) IN=$(3) OUT=$(OUT)/$(4) REPORT_DIR=$(OUT)/reports/$(1) PLATFORM_TCL=$(PLATFORM_TCL) RCX_RULES=$(RCX_RULES) \
	  $(or $(OPENROAD_$(1)),$(OPENROAD)) flow/scripts/$(2).tcl
endef

cts: place
	$(call late_stage,cts,cts,$(OUT)/3_place.odb,4_cts.odb,$(ROUTE_COMMON))

groute: cts
	$(call late_stage,groute,groute,$(OUT)/4_cts.odb,5_1_grt.odb,$(ROUTE_COMMON))

droute: groute
	$(call late_stage,droute,droute,$(OUT)/5_1_grt.odb,5_2_route.odb,$(ROUTE_COMMON))

eco: droute
	$(call late_stage,extract,extract,$(OUT)/5_2_route.odb,5_2_route.spef,$(RCX_RULES))
	$(call late_stage,eco,eco,$(OUT)/5_2_route.odb,5_3_eco_edit.odb,$(ROUTE_COMMON) flow/scripts/eco_common.tcl $(RCX_RULES) $(OUT)/5_2_route.spef $(OUT)/reports/droute/droute_drc.rpt)
	$(call late_stage,eco_route,eco_route,$(OUT)/5_3_eco_edit.odb,5_3_eco.odb,$(ROUTE_COMMON) flow/scripts/eco_route.sh flow/scripts/eco_clear.tcl)
	$(call late_stage,eco_report,eco_report,$(OUT)/5_3_eco.odb,reports/eco_report/eco_after.rpt,$(ROUTE_COMMON) flow/scripts/eco_common.tcl $(RCX_RULES))

# FILL AND GDS
# The kit's fake SRAMs have no layout, so their cells stay empty in the GDS.
PYTHON_EXE ?= python3
KIT_GDS := $(wildcard $(KIT)/gds/asap7sc7p5t_28_L_*.gds $(KIT)/gds/asap7sc7p5t_28_SL_*.gds)
KIT_LYT := $(KIT)/KLayout/asap7.lyt

final: eco
	$(call late_stage,fill,final,$(OUT)/5_3_eco.odb,6_final.odb)
	@$(STEP) gds $(OUT)/gds.log "$(OUT)/6_final.gds" \
	  "flow/scripts/stream_gds.py $(OUT)/6_final.def $(BUILD)/platform $(KIT_GDS) $(KIT_LYT)" \
	  $(PYTHON_EXE) flow/scripts/stream_gds.py --def $(OUT)/6_final.def --top $(DESIGN) \
	  --tech $(KIT_LYT) --tech-lef $(BUILD)/platform/lef/asap7_tech_*.lef --lef $(BUILD)/platform/lef/*.lef \
	  --gds $(KIT_GDS) --allow-empty 'fake.*' --copies $(OUT)/gds_kit --out $(OUT)/6_final.gds
	@$(STEP) layout_png $(OUT)/layout_png.log "$(OUT)/6_final.png" "flow/scripts/layout_png.py $(OUT)/6_final.gds" \
	  $(PYTHON_EXE) flow/scripts/layout_png.py --gds $(OUT)/6_final.gds --top $(DESIGN) --out $(OUT)/6_final.png

# HAND-OFF VIEWS
# Liberty and SPEF a corner, then the SDC a mode, each in a session of its own.
# The filled GDS stays where the final stage wrote it, $(OUT)/6_final.gds.
VIEWS := $(OUT)/views

define corner_views
	@$(STEP) views_$(1) $(OUT)/views_$(1).log "$(VIEWS)/$(DESIGN)_$(1).lib $(VIEWS)/$(DESIGN)_$(1)_min.lib $(VIEWS)/$(DESIGN)_$(1).spef" \
	  "$(call STAGE_INPUTS,views_timing) $(OUT)/6_final.odb $(RCX_RULES)" \
	  env IN=$(OUT)/6_final.odb OUT=$(VIEWS) REPORT_DIR=$(OUT)/reports/views CORNER=$(1) \
	  PLATFORM_TCL=$(PLATFORM_TCL) RCX_RULES=$(RCX_RULES) $(OPENROAD) flow/scripts/views_timing.tcl
endef

define mode_views
	@$(STEP) views_$(1) $(OUT)/views_$(1).log "$(VIEWS)/$(DESIGN).$(1).sdc $(2)" \
	  "$(call STAGE_INPUTS,views) $(OUT)/6_final.odb $(VIEWS)/$(DESIGN)_slow.spef" \
	  env IN=$(OUT)/6_final.odb OUT=$(VIEWS) REPORT_DIR=$(OUT)/reports/views MODE=$(1) \
	  PLATFORM_TCL=$(PLATFORM_TCL) $(OPENROAD) flow/scripts/views.tcl
endef

# The three corners are independent sessions and run side by side (about 8
# minutes each alone, runs/016); the modes follow, as they read the slow SPEF.
views: final
	@$(MAKE) --no-print-directory -j3 views-slow views-typical views-fast
	$(call mode_views,func,$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).physical.v $(VIEWS)/$(DESIGN).lef)
	$(call mode_views,shift)

# Called by views once the final database is made.
views-slow:
	$(call corner_views,slow)
views-typical:
	$(call corner_views,typical)
views-fast:
	$(call corner_views,fast)

# CHECKS
model:
	bash model/run.sh

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

latency:
	mkdir -p $(BUILD)/latency
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module latency_tb -Mdir $(BUILD)/latency -o latency_sim \
	  sim/*.sv $(RTL_FILES) tests/latency/latency_tb.sv > $(BUILD)/latency/build.log 2>&1
	$(BUILD)/latency/latency_sim

early: gplace
	$(SIGNOFF) --early $(OUT)/3_1_gplace.odb --out $(BUILD)/signoff_early

fpcheck: gplace
	env IN=$(OUT)/3_1_gplace.odb REPORT_DIR=$(OUT)/reports/fpcheck PLATFORM_TCL=$(PLATFORM_TCL) \
	  $(OPENROAD) flow/scripts/fpcheck.tcl

ci: bench latency sdc check-copy-registers gplace early fpcheck

# OWN CHECKS
# What signoff does not measure, one target each (checks/checks.mk).
include checks/checks.mk

# SIGN-OFF
# The whole sign-off run and the project's own checks on the final database,
# side by side (neither reads what the other writes), and both run even when
# the other fails. The own checks' lines follow the sign-off's verdict and are
# kept in $(BUILD)/signoff_own.log. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: views early fpcheck latency
	@status=0; \
	$(MAKE) --no-print-directory signoff-own > $(BUILD)/signoff_own.log 2>&1 & own=$$!; \
	$(SIGNOFF) --out $(BUILD)/signoff $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	cat $(BUILD)/signoff_own.log; \
	exit $$status

clean:
	rm -rf $(STAMPS) $(BUILD)/platform $(BUILD)/platform.log $(BUILD)/synth $(OUT) \
	  $(BUILD)/signoff $(BUILD)/signoff_bench $(BUILD)/signoff_early
