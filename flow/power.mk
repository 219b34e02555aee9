# Supply current density, included by the Makefile

POWER_BUILD := $(BUILD)/power
POWER_TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef

# The drop runs of sign-off, which leave ir/NET.current.csv in amperes
PART_IR_RUN ?= $(BUILD)/signoff/trk_partition
TOP_IR_RUN ?= $(BUILD)/signoff/tiller_trk

# Judge 1.25 times the workload's current against 70% of the LEF's limits
CURRENT_SCALE := 1.25
CURRENT_SHARE := 70
current_density = openroad -python -exit scripts/current_density.py -- --run $(1) --lef $(POWER_TECH_LEF) \
  --scale $(CURRENT_SCALE) --share $(CURRENT_SHARE)

current-density-partition:
	@mkdir -p $(POWER_BUILD)
	$(call current_density,$(PART_IR_RUN)) 2>&1 | tee $(POWER_BUILD)/current_density_partition.log

current-density-top:
	@mkdir -p $(POWER_BUILD)
	$(call current_density,$(TOP_IR_RUN)) 2>&1 | tee $(POWER_BUILD)/current_density_top.log

# Judge the partition run with eight times its VDD current
CURRENT_FAULT := $(POWER_BUILD)/current_fault

current-density-fault:
	rm -rf $(CURRENT_FAULT)
	mkdir -p $(CURRENT_FAULT)
	python3 tests/faults/current_scaled.py $(PART_IR_RUN)/ir $(CURRENT_FAULT)/ir
	$(call expect_failure,current-density-fault,$(call current_density,$(CURRENT_FAULT)) --odb $(PART_IR_RUN)/layout/final.odb,$(CURRENT_FAULT)/check.log,FAIL VDD Metal1: worst [0-9.]+% of its limit)

.PHONY: current-density-partition current-density-top current-density-fault
