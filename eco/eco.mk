# ECO REVISION
# The frozen RTL stays as it is. Each file that eco/ holds a patch for is
# copied and patched here, and eco/design.json names the copies. A patch that
# needs fuzz or an offset fails the build, because it was made against the
# frozen file and must match it exactly. The bench patch is applied the same
# way to a copy of the base testbench.
ECO_BUILD := build/hca_eco
ECO_BENCH_PATCH := eco/hca_tb.patch
ECO_PATCHES := $(filter-out $(ECO_BENCH_PATCH),$(wildcard eco/*.patch))
ECO_RTL := $(patsubst eco/%.patch,$(ECO_BUILD)/rtl/%.sv,$(ECO_PATCHES))
ECO_BENCH := $(ECO_BUILD)/tb/hca_tb.sv
ECO_PATCH_LOG = $(ECO_BUILD)/logs/patch_$(basename $(@F)).log

.PHONY: eco-rtl eco-bench

eco-rtl: $(ECO_RTL) eco-bench

eco-bench: $(ECO_BENCH)

define eco_patch
	mkdir -p $(@D) $(ECO_BUILD)/logs
	cp $< $@
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(ECO_BUILD) \
	  -i $(abspath $(word 2,$^)) > $(ECO_PATCH_LOG) || { cat $(ECO_PATCH_LOG); false; }
	if grep '^Hunk' $(ECO_PATCH_LOG); then false; fi
endef

$(ECO_BUILD)/rtl/%.sv: rtl/%.sv eco/%.patch
	$(eco_patch)

$(ECO_BENCH): tb/hca_tb.sv $(ECO_BENCH_PATCH)
	$(eco_patch)

# SYNTHESIS
# The patched RTL goes through ORFS with the base revision's settings and kit copies, so that the
# two netlists differ only where the RTL does.
ECO_DESIGN_JSON := eco/design.json
ECO_SYNTH_RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))
ECO_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(ECO_BUILD))/orfs DESIGN_JSON=$(abspath $(ECO_DESIGN_JSON)) NUM_CORES=$(NUM_CORES)
ECO_ORFS_RESULTS := $(abspath $(ECO_BUILD))/orfs/results/sky130hd/hca/base

.PHONY: eco-synth eco eco-gds

eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/stamps/%.md5: FORCE
	@mkdir -p $(@D) $(ECO_BUILD)/logs
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/stamps/synth.md5: $(ECO_SYNTH_RTL) $(ECO_DESIGN_JSON) flow/config.mk constraints/hca.sdc $(KIT)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/stamps/synth.md5
	$(ECO_ORFS) clean_synth
	$(TIMED) $(ECO_ORFS) $(ECO_ORFS_RESULTS)/1_2_yosys.v
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@
	grep -A40 'Chip area' $(abspath $(ECO_BUILD))/orfs/reports/sky130hd/hca/base/synth_stat.txt | head -3

# EDIT LIST
# The generator compares the two synthesized netlists by simulation and writes the edits that
# eco.tcl makes on the base database. It fails unless the edited base netlist matches the ECO
# netlist at every register.
ECO_LIBERTY := $(FLOW_HOME)/platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib

$(ECO_BUILD)/stamps/edits.md5: eco/eco_edits.py $(BUILD)/synth.v $(ECO_BUILD)/synth.v $(ECO_LIBERTY)

$(ECO_BUILD)/eco_edits.tcl: $(ECO_BUILD)/stamps/edits.md5
	$(TIMED) $(PYTHON_EXE) eco/eco_edits.py $(BUILD)/synth.v $(ECO_BUILD)/synth.v $@ --liberty $(ECO_LIBERTY) \
	  2>&1 | tee $(ECO_BUILD)/logs/eco_edits.log

# PHYSICAL ECO
# The ECO routes and signs off beside the base revision's sign-off run, so it takes fewer threads.
ECO_CORES := 6

# The routed base database is edited in place of a new flow: only the changed nets are routed
# again, and macros, pins and the clock tree stay as they are.
$(ECO_BUILD)/stamps/eco.md5: eco/eco.tcl $(ECO_BUILD)/eco_edits.tcl $(BUILD)/final.odb $(BUILD)/final.def flow/setup.tcl flow/libraries.tcl flow/routing_layers.tcl flow/wires.tcl flow/in_place.tcl flow/route_round.sh constraints/hca.sdc

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/stamps/eco.md5
	mkdir -p $(ECO_BUILD)/reports
	HCA_ECO_BUILD=$(abspath $(ECO_BUILD)) HCA_ROUND_DIR=$(abspath $(ECO_BUILD)) HCA_ROUTE_THREADS=$(ECO_CORES) \
	  flow/route_round.sh eco $(TIMED) $(OPENROAD) eco/eco.tcl

# The flow's stream-out reads the DEF from its results folder, where its layer map expects it.
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	mkdir -p $(ECO_ORFS_RESULTS) $(ECO_BUILD)/reports
	cp $(ECO_BUILD)/final.def $(ECO_ORFS_RESULTS)/6_final.def
	$(TIMED) $(ECO_ORFS) do-gds
	cp $(ECO_ORFS_RESULTS)/6_final.gds $@
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_BUILD)/final.def $(ECO_BUILD)/reports/final.png

eco: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# CELL COUNT
.PHONY: eco-cells eco-cells-fault

eco-cells: $(ECO_BUILD)/final.odb
	CHECK_BASE_DB=$(BUILD)/final.odb CHECK_DB=$(ECO_BUILD)/final.odb \
	  $(CHECK_OPENROAD) scripts/eco_cells.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_cells.log

# The count must fail on an ECO database with 250 more cells moved.
eco-cells-fault: $(ECO_BUILD)/final.odb
	mkdir -p $(ECO_BUILD)/own
	CHECK_DB=$(ECO_BUILD)/final.odb FAULT_DB=$(ECO_BUILD)/own/eco_cells_moved.odb \
	  $(CHECK_OPENROAD) tests/cases/eco_cells_moved.tcl > $(ECO_BUILD)/logs/eco_cells_fault_build.log 2>&1
	if CHECK_BASE_DB=$(BUILD)/final.odb CHECK_DB=$(ECO_BUILD)/own/eco_cells_moved.odb \
	  $(CHECK_OPENROAD) scripts/eco_cells.tcl > $(ECO_BUILD)/logs/eco_cells_fault.log 2>&1; then \
	  echo "eco_cells passed a database with 250 cells moved"; exit 1; fi
	awk '/^eco_cells: moved / && $$3 + 0 >= 250' $(ECO_BUILD)/logs/eco_cells_fault.log | grep .
	grep '^ECO CELLS FAIL' $(ECO_BUILD)/logs/eco_cells_fault.log

# HAND-OFF VIEWS
# The base's views script writes this revision's views from its own database, with the kit copies
# of the base build.
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_SETTINGS := HCA_REVISION=hca_eco HCA_VIEWS_DB=$(abspath $(ECO_BUILD))/final.odb HCA_VIEWS=$(abspath $(ECO_VIEWS))

$(ECO_VIEWS)/hca_eco_%.lib $(ECO_VIEWS)/hca_eco_%.spef: $(ECO_BUILD)/final.odb $(VIEW_INPUTS)
	$(ECO_VIEW_SETTINGS) HCA_CORNER=$* $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_BUILD)/logs/views_$*.log

$(ECO_VIEWS)/hca_eco.lef $(ECO_VIEWS)/hca_eco.v $(ECO_VIEWS)/hca_eco_func.sdc: $(ECO_VIEWS)/hca_eco_ss_100C_1v60.lib ;

$(ECO_VIEWS)/hca_eco_shift.sdc: $(ECO_BUILD)/final.odb $(VIEW_INPUTS)
	$(ECO_VIEW_SETTINGS) HCA_CORNER=ss_100C_1v60 HCA_MODE=shift $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_BUILD)/logs/views_shift.log

.PHONY: eco-views
eco-views: $(ECO_BUILD)/final.gds $(call view_files,$(ECO_VIEWS),hca_eco)
	ls -l $(ECO_BUILD)/final.gds $(call view_files,$(ECO_VIEWS),hca_eco)

views: eco-views

# SIGN-OFF OF THE ECO REVISION
# The sign-off command, the cell count and its fault case, and the scan flush, reset and clock-tree
# checks on the ECO database. Every check runs, and the target fails if any of them did.
ECO_OWN := OWN_WORK=$(ECO_BUILD)/own OWN_LOGS=$(ECO_BUILD)/logs
ECO_CLOCK := CHECK_DB=$(ECO_BUILD)/final.odb CHECK_SPEF=build/signoff/hca_eco/parasitics/ss_100C_1v60.spef

.PHONY: signoff-eco
signoff-eco: $(ECO_BUILD)/final.gds $(ECO_BENCH)
	status=0; \
	signoff run signoff/hca_eco.toml -j $(ECO_CORES) --record --out build/signoff/hca_eco || status=1; \
	$(MAKE) --no-print-directory eco-cells || status=1; \
	$(MAKE) --no-print-directory eco-cells-fault || status=1; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(ECO_BUILD)/final.v $(ECO_OWN) || status=1; \
	$(MAKE) --no-print-directory reset-x NETLIST=$(ECO_BUILD)/final.v $(ECO_OWN) || status=1; \
	$(MAKE) --no-print-directory clock-tree $(ECO_CLOCK) $(ECO_OWN) || status=1; \
	exit $$status
