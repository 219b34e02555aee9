# Metal fill in the parasitics, included by the Makefile

FILL_RC_BUILD ?= $(BUILD)/fill_rc
FILL_RC_TOP ?= $(TOP_BUILD)
FILL_RC_PART_GDS ?= $(PART_BUILD)/final.gds
FILL_RC_PART_METALS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_RC_TOP_METALS := $(FILL_RC_PART_METALS) TopMetal2
FILL_RC_PART_MODES := func=constraints/$(PART)_func.sdc shift=constraints/$(PART)_shift.sdc

# Chip fill deeper than this inside a partition, in um, is left out of the
# top's extraction, which it would only slow down. The partition's
# obstructions keep the top's wires outside its outline, and at 100 um the
# top's capacitance with fill came out the same to 0.1 fF.
FILL_RC_REACH := 20

# Functional setup at the slow corner must keep this much slack in ns with
# the fill counted, which is the share that the hand-off keeps for fill.
FILL_RC_SETUP_BAR := 0.15

# The extraction without fill must give the finish stage's worst slack
# within this many ns, since the partition's report rounds to 10 ps.
FILL_RC_TOLERANCE := 0.01

# The flat check with its settings, less the netlists, parasitics and folder
# It goes to the script as one argument in single quotes, so the patterns
# need no quotes of their own.
FILL_RC_FLAT := scripts/flat_timing/flat_timing.py --run "$(PNR_RUN)" --script scripts/flat_timing/flat_timing.tcl \
  $(addprefix --instance ,$(FLAT_INSTANCES)) $(addprefix --mode ,$(FLAT_MODES)) \
  $(addprefix --liberty ,$(FLAT_LIBERTY)) $(addprefix --skew-port ,$(FLAT_SKEW_PORTS)) --skew-limit $(FLAT_SKEW_LIMIT)

# $(call fill_rc_run,PARTITION_GDS,WORK[,PARTITION_BUILD])
# The layouts are not prerequisites, so that this check never rebuilds
# them. The check fails on a missing file instead.
fill_rc_run = $(PYTHON_EXE) scripts/fill_rc/fill_rc.py --run "$(PNR_RUN)" --script scripts/fill_rc/fill_rc.tcl \
  --work $(2) --threads $(THREADS) --partition $(PART) --top $(TOP) \
  --partition-build $(or $(3),$(PART_BUILD)) --partition-gds $(1) $(addprefix --partition-metal ,$(FILL_RC_PART_METALS)) \
  $(addprefix --partition-mode ,$(FILL_RC_PART_MODES)) \
  --top-build $(FILL_RC_TOP) --top-gds $(FILL_RC_TOP)/final.gds $(addprefix --top-metal ,$(FILL_RC_TOP_METALS)) \
  --abstract $(PART_ABSTRACT) --reach $(FILL_RC_REACH) --tolerance $(FILL_RC_TOLERANCE) --setup-bar $(FILL_RC_SETUP_BAR) \
  --flat '$(FILL_RC_FLAT)'

fill-parasitics:
	@mkdir -p $(FILL_RC_BUILD)
	$(call fill_rc_run,$(FILL_RC_PART_GDS),$(FILL_RC_BUILD)) 2>&1 | tee $(FILL_RC_BUILD)/check.log

# Size the buffers of the partition's worst paths down in a copy of its
# layout, which is routed and filled again and then misses the setup bar
# with the fill counted
FILL_RC_FAULT := $(FILL_RC_BUILD)/fault
fill-parasitics-fault:
	@mkdir -p $(FILL_RC_FAULT)/layout/reports
	cp $(PART_BUILD)/reports/final.rpt $(FILL_RC_FAULT)/layout/reports/final.rpt
	$(trk_partition_ENV) FAULT_BUILD=$(FILL_RC_FAULT)/layout $(PNR_RUN) tests/faults/fill_weak_path.tcl \
	  2>&1 | tee $(FILL_RC_FAULT)/layout.log
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(FILL_RC_FAULT)/layout/final.def $(addprefix --lef ,$(KIT_LEFS)) \
	  $(addprefix --gds ,$(PART_GDS)) --map $(PLATFORM)/sg13g2.map --top $(PART) --out $(FILL_RC_FAULT)/layout/merged.gds \
	  2>&1 | tee -a $(FILL_RC_FAULT)/layout.log
	$(PYTHON_EXE) flow/$(PART)/fill.py --gds $(FILL_RC_FAULT)/layout/merged.gds --def $(FILL_RC_FAULT)/layout/final.def \
	  --out $(FILL_RC_FAULT)/layout/final.gds --processes $(THREADS) 2>&1 | tee -a $(FILL_RC_FAULT)/layout.log
	$(call expect_failure,fill-parasitics-fault,$(call fill_rc_run,$(FILL_RC_FAULT)/layout/final.gds,$(FILL_RC_FAULT)/work,$(FILL_RC_FAULT)/layout),$(FILL_RC_FAULT)/check.log,FAIL $(PART) func_slow setup WNS with fill [-+][0-9.]+ ns, at least \+$(FILL_RC_SETUP_BAR)0 ns)

# Read the partition's stream from before its fill
fill-parasitics-nofill-fault:
	$(call expect_failure,fill-parasitics-nofill-fault,$(call fill_rc_run,$(PART_BUILD)/merged.gds,$(FILL_RC_BUILD)/nofill_fault),$(FILL_RC_BUILD)/nofill_fault/check.log,FAIL $(PART) Metal1: 0 fill shapes of the partition)

.PHONY: fill-parasitics fill-parasitics-fault fill-parasitics-nofill-fault
