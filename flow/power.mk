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

# Drop and current density reports at 1.25 times the workload's power
# Each level's full reports go into its hand-off folder, and the top's also
# give the chip's drop, the partition's added to the top's.
power_report = python3 scripts/handoff/power_report.py --scale $(CURRENT_SCALE) --share $(CURRENT_SHARE)

power-reports: current-density-partition current-density-top
	$(power_report) --run $(PART_IR_RUN) --config $(HANDOFF_PART_CONFIG) \
	  --density $(POWER_BUILD)/current_density_partition.log --out $(HANDOFF_PART) \
	  2>&1 | tee $(POWER_BUILD)/power_report_partition.log
	$(power_report) --run $(HANDOFF_TOP_RUN_DIR) --config $(HANDOFF_TOP_CONFIG) \
	  --partition-run $(PART_IR_RUN) --partition-config $(HANDOFF_PART_CONFIG) \
	  --density $(POWER_BUILD)/current_density_top.log --out $(HANDOFF_TOP) \
	  2>&1 | tee $(POWER_BUILD)/power_report_top.log

# Power by unit, group and register class from both sign-off runs
power-split:
	@mkdir -p $(POWER_BUILD)
	python3 scripts/power/split.py --run $(PART_IR_RUN) --level partition --period 6.578 --tag split \
	  --out $(POWER_BUILD)/split_partition.txt
	python3 scripts/power/split.py --run $(TOP_IR_RUN) --level top --period 6.578 \
	  --out $(POWER_BUILD)/split_top.txt

.PHONY: current-density-partition current-density-top current-density-fault power-reports power-split

# Supply feed points
# The script rewrites the generated blocks of both [power] tables from the
# top layout. The targets name no layout file as a prerequisite, so that no
# stage is rebuilt for them, and the script fails where the layout is
# missing. The partition takes the pattern of the south pair, which gave the
# higher drop when both patterns were run.
FEED_DEF ?= $(TOP_BUILD)/final.def
FEED_PARTITIONS := u_part_sw u_part_se
feed_points = openroad -python -exit scripts/feed_points.py -- --def $(FEED_DEF) --lef $(TOP_LEFS) \
  --top-config $(1) --partition-config $(2) --partitions $(FEED_PARTITIONS)

feed-points:
	@mkdir -p $(POWER_BUILD)
	$(call feed_points,signoff/$(TOP).toml,signoff/$(PART).toml) 2>&1 | tee $(POWER_BUILD)/feed_points.log

feed-points-check:
	@mkdir -p $(POWER_BUILD)
	$(call feed_points,$(HANDOFF_TOP_CONFIG),$(HANDOFF_PART_CONFIG)) --check 2>&1 | tee $(POWER_BUILD)/feed_points_check.log

# Judge copies of the tables in which the top's first VSS point has moved to x = 0
FEED_FAULT := $(POWER_BUILD)/feed_fault

feed-points-fault:
	rm -rf $(FEED_FAULT)
	mkdir -p $(FEED_FAULT)
	cp signoff/$(TOP).toml signoff/$(PART).toml $(FEED_FAULT)/
	sed -i '/^sources\.VSS = \[/{n;s/\(\["TopMetal[12]", \)[0-9.]*/\10.000/;}' $(FEED_FAULT)/$(TOP).toml
	! cmp -s signoff/$(TOP).toml $(FEED_FAULT)/$(TOP).toml
	$(call expect_failure,feed-points-fault,$(call feed_points,$(FEED_FAULT)/$(TOP).toml,$(FEED_FAULT)/$(PART).toml) --check,$(FEED_FAULT)/check.log,FAIL .*$(TOP).toml: committed feed points match the layout)

.PHONY: feed-points feed-points-check feed-points-fault
