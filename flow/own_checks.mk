# SCAN FLUSH AND RESET X SIMULATIONS
NETLIST ?= build/hca/final.v
BUILD ?= build/hca
OWN_WORK := $(BUILD)/own
OWN_LOGS := $(BUILD)/logs

.PHONY: scan-flush scan-flush-fault reset-x reset-x-fault

scan-flush:
	scripts/scan_flush.sh $(NETLIST) $(OWN_WORK)/scan_flush $(OWN_LOGS)/scan_flush.log

reset-x:
	scripts/reset_x_sim.sh $(NETLIST) $(OWN_WORK)/reset_x $(OWN_LOGS)/reset_x.log

# The chain trace must find the flop that swapped links takes off chain 2, and the flush must see
# mismatches on chain 3 behind a flop without scan enable.
scan-flush-fault:
	mkdir -p $(OWN_WORK)
	tests/cases/scan_faults.py $(NETLIST) $(OWN_WORK)/scan_swap.v swap
	if scripts/scan_flush.sh $(OWN_WORK)/scan_swap.v $(OWN_WORK)/scan_swap $(OWN_LOGS)/scan_flush_swap.log > /dev/null; then \
	  echo "scan_flush passed a netlist with swapped scan links"; exit 1; fi
	grep 'scan flops on no chain' $(OWN_LOGS)/scan_flush_swap.log
	tests/cases/scan_faults.py $(NETLIST) $(OWN_WORK)/scan_enable.v enable
	if scripts/scan_flush.sh $(OWN_WORK)/scan_enable.v $(OWN_WORK)/scan_enable $(OWN_LOGS)/scan_flush_enable.log > /dev/null; then \
	  echo "scan_flush passed a netlist with a flop off scan enable"; exit 1; fi
	grep -E '^chain 3: length [0-9]+, [0-9]+ bits checked, [1-9][0-9]* mismatches' $(OWN_LOGS)/scan_flush_enable.log
	grep '^SCAN FLUSH FAIL' $(OWN_LOGS)/scan_flush_enable.log

# est_ready must stay unknown when the ray-start flag behind it has no set.
reset-x-fault:
	mkdir -p $(OWN_WORK)
	tests/cases/reset_x_lost_reset.py $(NETLIST) $(OWN_WORK)/reset_x_lost_reset.v
	if scripts/reset_x_sim.sh $(OWN_WORK)/reset_x_lost_reset.v $(OWN_WORK)/reset_x_fault $(OWN_LOGS)/reset_x_fault.log > /dev/null; then \
	  echo "reset_x passed a netlist with a flop out of reset"; exit 1; fi
	grep -E '^est_ready *: [0-9]+ of [0-9]+ cycles unknown' $(OWN_LOGS)/reset_x_fault.log
	grep '^RESET X FAIL' $(OWN_LOGS)/reset_x_fault.log

# CLOCK TREE AND UTILIZATION
CHECK_OPENROAD := openroad -no_init -threads 4 -exit

.PHONY: clock-tree clock-tree-fault utilization utilization-fault
# The final tree is timed on the slow corner's parasitics that the sign-off run extracted.
CLOCK_SPEF ?= build/signoff/hca/parasitics/ss_100C_1v60.spef

clock-tree:
	mkdir -p $(OWN_LOGS)
	CHECK_DB=$${CHECK_DB:-$(BUILD)/final.odb} CHECK_SPEF=$${CHECK_SPEF-$(CLOCK_SPEF)} \
	  $(CHECK_OPENROAD) scripts/clock_tree.tcl 2>&1 | tee $(OWN_LOGS)/clock_tree.log

# Four delay cells in front of one SRAM clock pin must take the skew past its limit. The faulted
# database has nets that no SPEF holds, so it is timed on placement parasitics.
clock-tree-fault:
	mkdir -p $(OWN_WORK) $(OWN_LOGS)
	CHECK_DB=$${CHECK_DB:-$(BUILD)/final.odb} FAULT_DB=$(OWN_WORK)/clock_tree_sram_delay.odb \
	  $(CHECK_OPENROAD) tests/cases/clock_tree_sram_delay.tcl > $(OWN_LOGS)/clock_tree_fault_build.log 2>&1
	if CHECK_DB=$(OWN_WORK)/clock_tree_sram_delay.odb CHECK_SPEF= \
	  $(CHECK_OPENROAD) scripts/clock_tree.tcl > $(OWN_LOGS)/clock_tree_fault.log 2>&1; then \
	  echo "clock_tree passed a database with a delayed SRAM clock"; exit 1; fi
	awk '/^clock_tree: skew / { print; over = $$3 > 0.6 } END { exit !over }' $(OWN_LOGS)/clock_tree_fault.log
	grep '^CLOCK TREE FAIL' $(OWN_LOGS)/clock_tree_fault.log

utilization:
	mkdir -p $(OWN_LOGS)
	CHECK_NETLIST=$${CHECK_NETLIST:-$(BUILD)/synth.v} CHECK_FLOORPLAN_DB=$${CHECK_FLOORPLAN_DB:-$(BUILD)/floorplan.odb} \
	  CHECK_DB=$${CHECK_DB:-$(BUILD)/final.odb} $(CHECK_OPENROAD) scripts/utilization.tcl 2>&1 | tee $(OWN_LOGS)/utilization.log

# A floorplan with its core cut by a tenth each way must miss the starting utilization. It also
# stands in for the final database, so that only the starting figure is at fault.
utilization-fault:
	mkdir -p $(OWN_WORK) $(OWN_LOGS)
	CHECK_FLOORPLAN_DB=$${CHECK_FLOORPLAN_DB:-$(BUILD)/floorplan.odb} FAULT_DB=$(OWN_WORK)/utilization_small_core.odb \
	  $(CHECK_OPENROAD) tests/cases/utilization_small_core.tcl > $(OWN_LOGS)/utilization_fault_build.log 2>&1
	if CHECK_NETLIST=$${CHECK_NETLIST:-$(BUILD)/synth.v} CHECK_FLOORPLAN_DB=$(OWN_WORK)/utilization_small_core.odb \
	  CHECK_DB=$(OWN_WORK)/utilization_small_core.odb $(CHECK_OPENROAD) scripts/utilization.tcl > $(OWN_LOGS)/utilization_fault.log 2>&1; then \
	  echo "utilization passed a floorplan with a cut core"; exit 1; fi
	awk '/^utilization: starting / { print; off = $$3 + 0 < 45.5 || $$3 + 0 > 46.5 } END { exit !off }' $(OWN_LOGS)/utilization_fault.log
	grep '^UTILIZATION FAIL' $(OWN_LOGS)/utilization_fault.log
