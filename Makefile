SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
BUILD := build/hca
NUM_CORES := 8
ROUTE_CORES := 12
PYTHON ?= python3
PYTHON_EXE ?= python3
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export HCA_BUILD := $(abspath $(BUILD))

OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
TIMED := /usr/bin/time -f '%C: %e s'
RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT := $(BUILD)/kit/$(SRAM).lef $(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib

.PHONY: synth floorplan global-place place check-floorplan FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
global-place: $(BUILD)/global_placed.odb
place: $(BUILD)/placed.odb
# The CI holds the globally placed database to the targets; CHECK_DB=$(BUILD)/placed.odb takes the legal one.
check-floorplan: $(BUILD)/global_placed.odb
	CHECK_DB=$${CHECK_DB:-$(BUILD)/global_placed.odb} $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# CONTENT STAMPS
# A stamp changes only when the checksum of one of its inputs does, so a stage runs again after a
# change of content and not after a touch.
$(BUILD)/stamps/%.md5: FORCE
	@mkdir -p $(@D) $(BUILD)/logs
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# KIT COPIES
# The SRAM's 0.04 ns transition limit on addr0, addr1 and wmask0 stops repair at the slow corner, so
# the flow reads a copy that holds those pins to 0.75 ns instead. The LEF copy gives each input pin a
# gate area, which the kit's lacks, so that the router can see antenna ratios into the macro.
# A copy is written again only when its content changes, since sign-off reads it while later
# stages run.
$(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib Makefile
	mkdir -p $(@D)
	sed 's/^\( *max_transition *: *\)0\.04 *;/\10.75 ;/' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/kit/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef Makefile
	mkdir -p $(@D)
	sed -e '/^NAMESCASESENSITIVE/d' -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(HCA_BUILD)/orfs DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(NUM_CORES)
ORFS_RESULTS := $(HCA_BUILD)/orfs/results/sky130hd/hca/base

$(BUILD)/stamps/synth.md5: $(RTL) $(DESIGN_JSON) flow/config.mk constraints/hca.sdc $(KIT)

$(BUILD)/synth.v: $(BUILD)/stamps/synth.md5
	$(ORFS) clean_synth
	$(TIMED) $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -A40 'Chip area' $(HCA_BUILD)/orfs/reports/sky130hd/hca/base/synth_stat.txt | head -3

# FLOORPLAN AND POWER GRID
$(BUILD)/stamps/floorplan.md5: flow/floorplan.tcl flow/zones.tcl $(BUILD)/synth.v $(KIT)

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan.md5
	$(TIMED) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

$(BUILD)/stamps/pdn.md5: flow/pdn.tcl $(BUILD)/floorplan.odb

$(BUILD)/pdn.odb: $(BUILD)/stamps/pdn.md5
	$(TIMED) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/pdn.log

# PLACEMENT
# Global placement, scan and pins, then repair, spare cells and legalization as a second stage.
$(BUILD)/stamps/global_place.md5: flow/global_place.tcl flow/zones.tcl flow/setup.tcl flow/libraries.tcl flow/pins.tcl flow/scan.tcl constraints/hca.sdc $(BUILD)/pdn.odb

$(BUILD)/global_placed.odb: $(BUILD)/stamps/global_place.md5
	$(TIMED) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/global_place.log
	mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/global_placed.def $(BUILD)/reports/global_place.png

$(BUILD)/stamps/place.md5: flow/place.tcl flow/zones.tcl flow/channels.tcl flow/fanout.tcl flow/location.tcl flow/setup.tcl flow/libraries.tcl flow/reports.tcl flow/routing_layers.tcl constraints/hca.sdc $(BUILD)/global_placed.odb

$(BUILD)/placed.odb: $(BUILD)/stamps/place.md5
	$(TIMED) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/placed.def $(BUILD)/reports/place.png $(BUILD)/reports/place_congestion.rpt

# CLOCK TREE, ROUTING AND GDS
$(BUILD)/stamps/cts.md5: flow/cts.tcl flow/zones.tcl flow/channels.tcl flow/location.tcl flow/clock_gates.tcl flow/clock_trunk.tcl flow/setup.tcl flow/libraries.tcl constraints/hca.sdc $(BUILD)/placed.odb

$(BUILD)/cts.odb: $(BUILD)/stamps/cts.md5
	$(TIMED) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log
	CHECK_DB=$(BUILD)/cts.odb CHECK_LINES=$(BUILD)/reports/cts_lines.txt CHECK_DEF=$(BUILD)/cts.def \
	  $(OPENROAD) scripts/clock_tree_picture.tcl > $(BUILD)/logs/cts_picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/cts.def $(BUILD)/reports/cts.png --lines $(BUILD)/reports/cts_lines.txt

$(BUILD)/stamps/route.md5: flow/route.tcl flow/routing_layers.tcl flow/setup.tcl flow/libraries.tcl constraints/hca.sdc $(BUILD)/cts.odb

$(BUILD)/detail_routed.odb: $(BUILD)/stamps/route.md5
	HCA_ROUTE_THREADS=$(ROUTE_CORES) $(TIMED) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log

# Diodes and timing repairs on the trial routes (flow/repair.tcl), with the trial routes
# extracted in a session of its own (flow/closure_extract.tcl); then the final route of the
# repaired block (flow/reroute.tcl).
$(BUILD)/stamps/repair.md5: flow/repair.tcl flow/in_place.tcl flow/closure_extract.tcl flow/routing_layers.tcl flow/setup.tcl flow/libraries.tcl constraints/hca.sdc $(BUILD)/detail_routed.odb

$(BUILD)/repaired.odb: $(BUILD)/stamps/repair.md5
	HCA_EXTRACT_DB=detail_routed.odb HCA_EXTRACT_SPEF=repair_trial.spef $(TIMED) $(OPENROAD) flow/closure_extract.tcl 2>&1 | tee $(BUILD)/logs/repair_extract.log
	$(TIMED) $(OPENROAD) flow/repair.tcl 2>&1 | tee $(BUILD)/logs/repair.log

$(BUILD)/stamps/reroute.md5: flow/reroute.tcl flow/routing_layers.tcl flow/setup.tcl flow/libraries.tcl constraints/hca.sdc $(BUILD)/repaired.odb

$(BUILD)/rerouted.odb: $(BUILD)/stamps/reroute.md5
	HCA_ROUTE_THREADS=$(ROUTE_CORES) $(TIMED) $(OPENROAD) flow/reroute.tcl 2>&1 | tee $(BUILD)/logs/reroute.log

# Closure on the final routes (flow/closure.tcl): diodes where the final routes still break the
# antenna rules, and the timing ECO on parasitics extracted in a session of its own, in one
# detailed route of the whole block from its guides. Its one full run (0a87a14) stood at 889
# router violations after thirteen of fifteen passes and more than five hours, and its in-place
# form stopped with DRT-1231 on the pins of cells that its repairs add or resize (runs/route_r8.rst),
# so the layout of the mended RTL goes from the reroute stage to the antenna rounds, and this stage
# stays outside the build and CI: 'make closure' runs it as of d81191f.
.PHONY: closure
closure: $(BUILD)/closed.odb

$(BUILD)/stamps/closure.md5: flow/closure.tcl flow/closure_extract.tcl flow/in_place.tcl flow/wires.tcl flow/routing_layers.tcl flow/setup.tcl flow/libraries.tcl constraints/hca.sdc $(BUILD)/rerouted.odb

$(BUILD)/closed.odb: $(BUILD)/stamps/closure.md5
	HCA_EXTRACT_DB=rerouted.odb HCA_EXTRACT_SPEF=closure_before.spef $(TIMED) $(OPENROAD) flow/closure_extract.tcl 2>&1 | tee $(BUILD)/logs/closure_extract.log
	HCA_ROUTE_THREADS=$(ROUTE_CORES) $(TIMED) $(OPENROAD) flow/closure.tcl 2>&1 | tee $(BUILD)/logs/closure.log

# The nets that the reroute stage's violation list names, routed again in place with every other
# wire kept and with a bridge buffer for a net whose route cut a macro's corner (flow/net_repair.tcl).
# On the keep-out layout it routed the last net clean, but the clock trunk's wires, put back after the
# in-place route as in the ECO, then shorted two signal nets that the router had moved onto their
# tracks (runs/route_r11.rst), so the stage stays outside the build. 'make net-repair' runs it.
.PHONY: net-repair
net-repair: $(BUILD)/net_repaired.odb

$(BUILD)/stamps/net_repair.md5: flow/net_repair.tcl flow/in_place.tcl flow/wires.tcl flow/route_round.sh flow/routing_layers.tcl flow/setup.tcl flow/libraries.tcl constraints/hca.sdc $(BUILD)/rerouted.odb

$(BUILD)/net_repaired.odb: $(BUILD)/stamps/net_repair.md5
	HCA_ROUTE_THREADS=$(ROUTE_CORES) flow/route_round.sh net_repair $(TIMED) $(OPENROAD) flow/net_repair.tcl

# An antenna round on the final routes, in a session of its own: diodes for what the routes
# break, and the router on the routed block with every other wire kept. The driver runs the round
# again after a DRT-1231 stop, with the named pin's net unwired too. The round takes the reroute
# stage's routes and took about an hour on the mended RTL. It stays outside the build, with the
# timing ECO after it (runs/route_r9.rst): its router left 19 of the 31 clock trunk nets open,
# and putting their wires back afterwards (the finish stage of f58b6c0) shorted them to the wires
# that the round had routed in their place (165 shorts at sign-off, against 54 without the round).
# 'make antenna1' runs it.
.PHONY: antenna1
antenna1: $(BUILD)/antenna1.odb

ANTENNA_INPUTS := flow/antenna.tcl flow/in_place.tcl flow/route_round.sh flow/wires.tcl flow/routing_layers.tcl flow/setup.tcl flow/libraries.tcl constraints/hca.sdc

$(BUILD)/stamps/antenna1.md5: $(ANTENNA_INPUTS) $(BUILD)/rerouted.odb

$(BUILD)/antenna1.odb: $(BUILD)/stamps/antenna1.md5
	HCA_ROUTE_THREADS=$(ROUTE_CORES) HCA_ANTENNA_ROUND=1 HCA_ANTENNA_INPUT=rerouted.odb \
	  flow/route_round.sh antenna1 $(TIMED) $(OPENROAD) flow/antenna.tcl

# Timing ECO on the first round's routes (flow/timing_eco.tcl): setup, hold, slew and capacitance
# repairs on parasitics extracted in a session of its own, routed in place through the same driver.
# The clock trunk's wires come from the reroute stage's routes, which the first round writes as a
# DEF at its start. In its clean run (8e59339) the in-place route of the 6,473 nets that it
# unwires left some of them with long detours: sign-off read setup -2.871 ns and hold -0.076 ns
# at 8e59339, against -1.538 ns and -0.068 ns on the reroute stage's routes (scratch sign-off,
# runs/route_r9.rst), so it stays outside the build: 'make timing-eco' runs it, and
# 'make antenna2' a second antenna round after it.
.PHONY: timing-eco
timing-eco: $(BUILD)/timing_eco.odb

TIMING_ECO_INPUTS := flow/timing_eco.tcl flow/closure_extract.tcl flow/in_place.tcl flow/route_round.sh flow/wires.tcl flow/routing_layers.tcl flow/setup.tcl flow/libraries.tcl constraints/hca.sdc

$(BUILD)/stamps/timing_eco.md5: $(TIMING_ECO_INPUTS) $(BUILD)/antenna1.odb

$(BUILD)/timing_eco.odb: $(BUILD)/stamps/timing_eco.md5
	HCA_EXTRACT_DB=antenna1.odb HCA_EXTRACT_SPEF=timing_eco_before.spef $(TIMED) $(OPENROAD) flow/closure_extract.tcl 2>&1 | tee $(BUILD)/logs/timing_eco_extract.log
	HCA_ROUTE_THREADS=$(ROUTE_CORES) HCA_TIMING_INPUT=antenna1.odb HCA_RULE_WIRES_DEF=$(HCA_BUILD)/reports/antenna1_routed.def \
	  flow/route_round.sh timing_eco $(TIMED) $(OPENROAD) flow/timing_eco.tcl

.PHONY: antenna2
antenna2: $(BUILD)/antenna2.odb

$(BUILD)/stamps/antenna2.md5: $(ANTENNA_INPUTS) $(BUILD)/timing_eco.odb

$(BUILD)/antenna2.odb: $(BUILD)/stamps/antenna2.md5
	HCA_ROUTE_THREADS=$(ROUTE_CORES) HCA_ANTENNA_ROUND=2 HCA_ANTENNA_INPUT=timing_eco.odb \
	  flow/route_round.sh antenna2 $(TIMED) $(OPENROAD) flow/antenna.tcl

# The finish stage fills the reroute stage's routes.
$(BUILD)/stamps/finish.md5: flow/finish.tcl $(BUILD)/rerouted.odb

$(BUILD)/final.odb: $(BUILD)/stamps/finish.md5
	$(TIMED) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/finish.log

# finish.tcl writes the DEF beside the database.
$(BUILD)/final.def: $(BUILD)/final.odb ;

# The flow's stream-out reads the DEF from its results folder, where its layer map expects it.
$(BUILD)/final.gds: $(BUILD)/final.odb
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/final.def $(ORFS_RESULTS)/6_final.def
	$(TIMED) $(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final.def $(BUILD)/reports/final.png

.PHONY: cts route gds
cts: $(BUILD)/cts.odb
route: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# HAND-OFF VIEWS
# Abstract, netlist, the constraints of each mode, and a timing model and extracted parasitics for
# each corner. Every corner is written in an OpenROAD session of its own.
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS := $(BUILD)/views
VIEW_INPUTS := flow/views.tcl constraints/hca.sdc $(KIT)
view_files = $(1)/$(2).lef $(1)/$(2).v $(1)/$(2)_func.sdc $(1)/$(2)_shift.sdc \
  $(foreach corner,$(CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef)

$(VIEWS)/hca_%.lib $(VIEWS)/hca_%.spef: $(BUILD)/final.odb $(VIEW_INPUTS)
	HCA_CORNER=$* $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log

# The slow corner's session also writes the abstract, the netlist and the func constraints.
$(VIEWS)/hca.lef $(VIEWS)/hca.v $(VIEWS)/hca_func.sdc: $(VIEWS)/hca_ss_100C_1v60.lib ;

$(VIEWS)/hca_shift.sdc: $(BUILD)/final.odb $(VIEW_INPUTS)
	HCA_CORNER=ss_100C_1v60 HCA_MODE=shift $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_shift.log

.PHONY: views
views: $(BUILD)/final.gds $(call view_files,$(VIEWS),hca)
	ls -l $(BUILD)/final.gds $(call view_files,$(VIEWS),hca)

# OWN CHECKS
SIGNOFF := signoff run signoff/hca.toml -j $(NUM_CORES)
MODEL_OBJ := $(BUILD)/model_selftest

.PHONY: model-test bench function early check-floorplan-fault ci

model-test:
	mkdir -p $(BUILD)/logs
	verilator --binary --timing -Wno-fatal -j $(NUM_CORES) --top-module hca_model_selftest -Mdir $(MODEL_OBJ) \
	  rtl/hca_pkg.sv model/hca_model_pkg.sv model/hca_model_selftest.sv > $(BUILD)/logs/model_selftest_build.log 2>&1
	$(MODEL_OBJ)/Vhca_model_selftest | grep "MODEL SELFTEST PASS"

# Survey of the PIA that the ZPHI backward pass leaves in front of a rain cell
# for every pair of ZPHI_B and ZPHI_KA that b from 0.6 to 1.0 gives
# (doc/spec.rst, ZPHI backward pass); not a test.
.PHONY: zphi-front
zphi-front:
	mkdir -p $(BUILD)/logs
	verilator --binary --timing -Wno-fatal -j $(NUM_CORES) --top-module zphi_front_sweep -Mdir $(BUILD)/zphi_front \
	  rtl/hca_pkg.sv model/hca_model_pkg.sv model/zphi_front_sweep.sv > $(BUILD)/logs/zphi_front_build.log 2>&1
	$(BUILD)/zphi_front/Vzphi_front_sweep | tee $(BUILD)/logs/zphi_front.log | grep -E "(worst ([7-9]|[1-9][0-9]) |^SWEEP)"

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

early: $(BUILD)/global_placed.odb
	$(SIGNOFF) --early $(BUILD)/global_placed.odb --out build/signoff/early

# The check must fail on a database with a macro turned, a pin on the wrong edge and a scan chain
# cut (and follow a chain through a delay cell there), on one with a zone over its density limit,
# and on the real one when the starting utilization's row is gone.
check-floorplan-fault: $(BUILD)/global_placed.odb
	$(OPENROAD) tests/cases/floorplan_rotated_macro.tcl > $(BUILD)/logs/floorplan_fault_build.log 2>&1
	if CHECK_DB=$(BUILD)/bad_placed.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_fault.log 2>&1; then \
	  echo "check_floorplan passed a bad database"; exit 1; fi
	grep -E '^FAIL orientation_u_table1 ' $(BUILD)/logs/check_floorplan_fault.log
	grep -E '^FAIL pin_sides ' $(BUILD)/logs/check_floorplan_fault.log
	grep -E '^FAIL scan_chain_2 +broken after 1 flops' $(BUILD)/logs/check_floorplan_fault.log
	grep -E '^ok +scan_chain_3 ' $(BUILD)/logs/check_floorplan_fault.log
	$(OPENROAD) tests/cases/floorplan_zone_fault.tcl > $(BUILD)/logs/floorplan_zone_fault_build.log 2>&1
	if CHECK_DB=$(BUILD)/bad_zones.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_zone_fault.log 2>&1; then \
	  echo "check_floorplan passed a bad database"; exit 1; fi
	awk '/^FAIL zone_street_m2 / && $$5 + 0 > 65' $(BUILD)/logs/check_floorplan_zone_fault.log | grep .
	if CHECK_DB=$(BUILD)/global_placed.odb CHECK_PENDING=/dev/null $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_unlisted.log 2>&1; then \
	  echo "check_floorplan passed a starting utilization off target with no pending row"; exit 1; fi
	grep -E '^FAIL utilization ' $(BUILD)/logs/check_floorplan_unlisted.log

ci: model-test function global-place early check-floorplan check-floorplan-fault

include flow/own_checks.mk
include eco/eco.mk

# FULL SIGN-OFF
# The sign-off command and the project's own checks all run, and the target fails if any of them did.
OWN_CHECKS := scan-flush scan-flush-fault reset-x reset-x-fault clock-tree clock-tree-fault utilization utilization-fault

.PHONY: signoff signoff-hca
signoff: signoff-hca signoff-eco

signoff-hca: $(BUILD)/final.gds
	status=0; \
	$(SIGNOFF) --record --out build/signoff/hca || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
