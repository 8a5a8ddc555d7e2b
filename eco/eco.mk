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
