# Release 2.2: integrator wrap flag and chip revision, as an ECO on the
# routed databases of release 2.1, included by the Makefile

# Patched sources
# The RTL, bench and test inputs of release 2.1 are copied and patched under
# the build folder, so that the committed 2.1 files stay as they are.
WRAP_SRC := $(BUILD)/wrap
WRAP_PATCHES := eco/wrap_rtl.patch eco/armed_rtl.patch eco/wrap_bench.patch eco/wrap_sdc.patch
WRAP_BASE := $(sort $(wildcard rtl/*/*.sv tb/* tests/cases/*)) constraints/$(TOP)_func.sdc
WRAP_TOP_SDC := $(WRAP_SRC)/constraints/$(TOP)_func.sdc

$(WRAP_SRC)/sources.sha: $(WRAP_BASE) $(WRAP_PATCHES) FORCE
	$(call stamp_inputs,$(WRAP_PATCHES))

$(WRAP_SRC)/applied: $(WRAP_SRC)/sources.sha
	rm -rf $(WRAP_SRC)/rtl $(WRAP_SRC)/tb $(WRAP_SRC)/tests $(WRAP_SRC)/constraints
	mkdir -p $(WRAP_SRC)/tests $(WRAP_SRC)/constraints
	cp -r rtl tb $(WRAP_SRC)/
	cp constraints/$(TOP)_func.sdc $(WRAP_SRC)/constraints/
	cp -r tests/cases $(WRAP_SRC)/tests/
	for patch in $(WRAP_PATCHES); do \
	  echo "applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(WRAP_SRC) < $$patch || exit 1; \
	done
	touch $@

wrap-sources: $(WRAP_SRC)/applied
.PHONY: wrap-sources

# Builds of the two levels
# Each level's rules are the 2.1 rules, run by make again with the build
# folders and sources of release 2.2. The ECO stage stands in for the layout
# stages up to the ECO, so make is told not to remake its database.
WRAP_PART_BUILD := $(BUILD)/trk_partition_wrap
WRAP_TOP_BUILD := $(BUILD)/tiller_trk_wrap
WRAP_MAKE = $(MAKE) --no-print-directory PART_BUILD=$(WRAP_PART_BUILD) TOP_BUILD=$(WRAP_TOP_BUILD) \
  PART_RTL="$(addprefix $(WRAP_SRC)/,$(PART_RTL))" TOP_RTL="$(addprefix $(WRAP_SRC)/,$(TOP_RTL))" TOP_SDC=$(WRAP_TOP_SDC) \
  -o $(WRAP_PART_BUILD)/eco.odb -o $(WRAP_TOP_BUILD)/eco.odb

wrap-partition-synth: $(WRAP_SRC)/applied
	$(WRAP_MAKE) $(WRAP_PART_BUILD)/synth.v

wrap-top-synth: $(WRAP_SRC)/applied
	$(WRAP_MAKE) $(WRAP_TOP_BUILD)/synth.v

.PHONY: wrap-partition-synth wrap-top-synth

# Partition ECO stage
# The stage edits the finished 2.1 partition and writes the ECO build's
# eco.odb, from which the finish stage, stream, views and netlist are made
# by the 2.1 rules.
WRAP_PART_ENV = BLOCK_BUILD=$(WRAP_PART_BUILD) ECO_START=$(PART_BUILD) FLOW_HOOKS=$(PNR_HOOKS) THREADS=$(THREADS)

$(WRAP_PART_BUILD)/eco.sha: $(PART_BUILD)/final.odb $(PART_BUILD)/final.spef $(trk_partition_FLOW) \
  flow/$(PART)/wrap_eco.tcl flow/lib/eco.tcl flow/lib/wrap.tcl FORCE
	$(call stamp_inputs,$(WRAP_PART_ENV))

$(WRAP_PART_BUILD)/eco.odb: $(WRAP_PART_BUILD)/eco.sha
	@mkdir -p $(WRAP_PART_BUILD)/logs
	$(WRAP_PART_ENV) $(PNR_RUN) flow/$(PART)/wrap_eco.tcl 2>&1 | tee $(WRAP_PART_BUILD)/logs/wrap_eco.log

wrap-partition-eco: $(WRAP_PART_BUILD)/eco.odb
.PHONY: wrap-partition-eco

# The stage must stop on a utilization over its limit, here lowered to 63.0%
WRAP_ECO_FAULT_BUILD := $(BUILD)/wrap_checks/eco_fault
wrap-partition-eco-fault: $(PART_BUILD)/final.odb
	@mkdir -p $(WRAP_ECO_FAULT_BUILD)/reports $(WRAP_ECO_FAULT_BUILD)/logs
	$(call expect_failure,wrap-partition-eco-fault,BLOCK_BUILD=$(WRAP_ECO_FAULT_BUILD) ECO_START=$(PART_BUILD) \
	  FLOW_HOOKS=$(PNR_HOOKS) THREADS=$(THREADS) WRAP_ECO_FAULT=1 $(PNR_RUN) flow/$(PART)/wrap_eco.tcl,$(WRAP_ECO_FAULT_BUILD)/check.log,wrap eco: .* utilization 6[3-9]\.[0-9]+%)
.PHONY: wrap-partition-eco-fault

# Finished partition, stream, views and netlist
wrap-partition: $(WRAP_PART_BUILD)/eco.odb
	$(WRAP_MAKE) $(WRAP_PART_BUILD)/final.gds partition-abstract $(WRAP_PART_BUILD)/final.v $(WRAP_PART_BUILD)/final.png

.PHONY: wrap-partition

# Top ECO stage
# The stage edits the finished 2.1 top with the views of the ECO partition,
# and the 2.1 rules make the finished top, its stream and netlist from it.
WRAP_TOP_ENV = BLOCK_BUILD=$(WRAP_TOP_BUILD) ECO_START=$(TOP_BUILD) PART_ABSTRACT=$(WRAP_PART_BUILD)/abstract \
  TOP_SDC=$(WRAP_TOP_SDC) FLOW_HOOKS=$(PNR_HOOKS) THREADS=$(THREADS)

$(WRAP_TOP_BUILD)/eco.sha: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(WRAP_PART_BUILD)/abstract/$(PART).lef \
  $(WRAP_PART_BUILD)/abstract/$(PART)_slow.lib $(WRAP_PART_BUILD)/abstract/$(PART)_fast.lib \
  $(WRAP_SRC)/applied $(tiller_trk_FLOW) flow/$(TOP)/wrap_eco.tcl flow/lib/eco.tcl flow/lib/wrap.tcl FORCE
	$(call stamp_inputs,$(WRAP_TOP_ENV))

$(WRAP_TOP_BUILD)/eco.odb: $(WRAP_TOP_BUILD)/eco.sha
	@mkdir -p $(WRAP_TOP_BUILD)/logs
	$(WRAP_TOP_ENV) $(PNR_RUN) flow/$(TOP)/wrap_eco.tcl 2>&1 | tee $(WRAP_TOP_BUILD)/logs/wrap_eco.log

wrap-top-eco: $(WRAP_TOP_BUILD)/eco.odb
wrap-top: $(WRAP_TOP_BUILD)/eco.odb
	$(WRAP_MAKE) $(WRAP_TOP_BUILD)/final.gds $(WRAP_TOP_BUILD)/final.png

.PHONY: wrap-top-eco wrap-top

# Start of the ECO
# The 2.1 layouts that the ECO edits must be those of the signed-off runs
# P12 and T11, by the SHA-256 of their final DEF files.
WRAP_START := eco/start.sha256

wrap-start-check:
	sha256sum --check $(WRAP_START)

# The check must fail on a partition DEF with one fill cell moved
WRAP_START_FAULT := $(BUILD)/wrap_checks/start_fault

wrap-start-check-fault:
	rm -rf $(WRAP_START_FAULT)
	mkdir -p $(WRAP_START_FAULT)/$(BUILD)/trk_partition $(WRAP_START_FAULT)/$(BUILD)/tiller_trk $(WRAP_START_FAULT)/eco
	sed '0,/^    - FILLER_[0-9_]* sg13g2_fill_1 + SOURCE DIST + PLACED ( \([0-9]*\) /s//&1/' $(PART_BUILD)/final.def \
	  > $(WRAP_START_FAULT)/$(PART_BUILD)/final.def
	! cmp -s $(PART_BUILD)/final.def $(WRAP_START_FAULT)/$(PART_BUILD)/final.def
	cp $(TOP_BUILD)/final.def $(WRAP_START_FAULT)/$(TOP_BUILD)/final.def
	cp $(WRAP_START) $(WRAP_START_FAULT)/eco/
	$(call expect_failure,wrap-start-check-fault,(cd $(WRAP_START_FAULT) && sha256sum --check $(WRAP_START)),$(WRAP_START_FAULT)/check.log,$(PART_BUILD)/final.def: FAILED)

.PHONY: wrap-start-check wrap-start-check-fault

# Sign-off of the two ECO levels
wrap-partition-signoff: wrap-partition
	$(WRAP_MAKE) $(WRAP_PART_BUILD)/synth.v
	@mkdir -p $(BUILD)/logs
	$(call signoff_whole,$(PART)_wrap)

wrap-top-signoff: wrap-top
	$(WRAP_MAKE) $(WRAP_TOP_BUILD)/synth.v
	@mkdir -p $(BUILD)/logs
	$(call signoff_whole,$(TOP)_wrap)

# Both levels, the partition first: the top's run reads the partition's
# report for the block's power, its DRC and LVS black box and the levels
# check
wrap-signoff: wrap-partition wrap-top
	$(MAKE) --no-print-directory wrap-partition-signoff
	$(MAKE) --no-print-directory wrap-top-signoff

.PHONY: wrap-partition-signoff wrap-top-signoff wrap-signoff

# Checks of 2.1 on the ECO
# make wrap-NAME runs the 2.1 target NAME on the ECO's netlists, parasitics,
# layouts, sign-off runs and patched bench, with its results in folders of
# their own. The hand-off of the release is built from the ECO too.
WRAP_CHECK_VARS = CHECKS_BUILD=$(BUILD)/wrap_checks TOP_GRID_CHECKS=$(BUILD)/wrap_checks_grid \
  FLAT_BUILD=$(BUILD)/wrap_flat FILL_RC_BUILD=$(BUILD)/wrap_fill_rc POWER_BUILD=$(BUILD)/wrap_power \
  EPOCH_PART_NETLIST=$(WRAP_PART_BUILD)/final.v \
  EPOCH_TOP_NETLIST="$(WRAP_TOP_BUILD)/final.v $(WRAP_PART_BUILD)/final.v" \
  SCAN_PART_NETLIST=$(WRAP_PART_BUILD)/final.v \
  SCAN_TOP_NETLIST="$(WRAP_TOP_BUILD)/final.v $(WRAP_PART_BUILD)/final.v" \
  XCHECK_NETLIST="$(WRAP_TOP_BUILD)/final.v $(WRAP_PART_BUILD)/final.v" XCHECK_MODELS="$(CHECKS_MODELS) tb/physical_cells.v" \
  CHIP_BIST_TOP_NETLIST=$(WRAP_TOP_BUILD)/final.v CHIP_BIST_PART_NETLIST=$(WRAP_PART_BUILD)/final.v \
  CHIP_BIST_BENCH="$(WRAP_SRC)/tb/trk_tb_pkg.sv $(WRAP_SRC)/tb/tiller_trk_tb.sv" CHIP_BIST_INCLUDE=$(WRAP_SRC) \
  FLAT_MODES="func=$(WRAP_TOP_SDC) shift=$(TOP_SHIFT_SDC)" FLAT_TOP_NETLIST=$(WRAP_TOP_BUILD)/final.v FLAT_TOP_SPEF=$(WRAP_TOP_BUILD)/final.spef \
  FLAT_PART_NETLIST=$(WRAP_PART_BUILD)/final.v FLAT_PART_SPEF=$(WRAP_PART_BUILD)/final.spef \
  PART_IR_RUN=$(BUILD)/signoff/$(PART)_wrap TOP_IR_RUN=$(BUILD)/signoff/$(TOP)_wrap \
  HANDOFF_PART_RUN_DIR=$(BUILD)/signoff/$(PART)_wrap HANDOFF_PART_CONFIG=signoff/$(PART)_wrap.toml \
  HANDOFF_TOP_RUN_DIR=$(BUILD)/signoff/$(TOP)_wrap HANDOFF_TOP_CONFIG=signoff/$(TOP)_wrap.toml \
  -o $(WRAP_PART_BUILD)/placed.odb

wrap-%:
	$(WRAP_MAKE) $(WRAP_CHECK_VARS) $*

# Sign-off checks of the ECO layouts, as continuous integration runs them:
# the flow checks of the 2.1 levels and the frozen comparison
WRAP_FLOW_CHECKS := $(FLOW_CHECKS),frozen

wrap-partition-signoff-flow:
	signoff run -j $(THREADS) signoff/$(PART)_wrap.toml --only $(WRAP_FLOW_CHECKS) --out $(BUILD)/signoff-part-wrap-flow

wrap-top-signoff-flow:
	signoff run -j $(THREADS) signoff/$(TOP)_wrap.toml --only $(WRAP_FLOW_CHECKS) --out $(BUILD)/signoff-top-wrap-flow

.PHONY: wrap-partition-signoff-flow wrap-top-signoff-flow

# Armed start offsets
# The armed bench run aims each timed write from the epoch pin and a table of
# latencies, since the bench sees only the chip's pins. A monitor run beside
# the bench reports where each request met the northwest partition's epoch
# strobe, and every write of both modes must land at its target offset. The
# check runs on the patched RTL, or with ARMED_GATES=1 on the final netlists.
ARMED_WORK := $(BUILD)/wrap_checks/armed_offsets
ARMED_BENCH := $(WRAP_SRC)/tb/trk_tb_pkg.sv $(WRAP_SRC)/tb/tiller_trk_tb.sv
ARMED_MONITOR := $(WRAP_SRC)/tb/tiller_trk_armed_monitor.sv
ARMED_TOP_NETLIST ?= $(WRAP_TOP_BUILD)/final.v
ARMED_PART_NETLIST ?= $(WRAP_PART_BUILD)/final.v
ARMED_GATES ?=
ARMED_SOURCES = $(if $(ARMED_GATES),$(ARMED_TOP_NETLIST) $(ARMED_PART_NETLIST),$(call CHECKS_RTL,$(WRAP_SRC)/rtl))
ARMED_LEVEL = $(if $(ARMED_GATES),gates,rtl)

# $(call armed_offsets_run,WORK,PLUSARGS)
armed_offsets_run = scripts/armed_offsets.py --source $(ARMED_SOURCES) --model $(CHIP_BIST_MODELS) \
  --bench $(ARMED_BENCH) --monitor $(ARMED_MONITOR) --include $(WRAP_SRC)/tb $(addprefix --plusarg ,$(2)) \
  --work $(1) --simulate "$(call CHIP_SIM_MONITOR,tiller_trk_tb,$(1)/files.f,tiller_trk_armed_monitor)"

wrap-armed-offsets: $(WRAP_SRC)/applied
	$(call armed_offsets_run,$(ARMED_WORK)/$(ARMED_LEVEL))

wrap-armed-offsets-gates:
	$(MAKE) --no-print-directory wrap-armed-offsets ARMED_GATES=1

# Every write aimed one cycle early must miss its target
wrap-armed-offsets-fault: $(WRAP_SRC)/applied
	$(call expect_failure,wrap-armed-offsets-fault,$(call armed_offsets_run,$(ARMED_WORK)/$(ARMED_LEVEL)_fault,+armed_skew=1),$(ARMED_WORK)/$(ARMED_LEVEL)_fault/check.log,FAIL memory mode. CARRIER_FREQ write: missed t-12 landed at t-13)

.PHONY: wrap-armed-offsets wrap-armed-offsets-gates wrap-armed-offsets-fault

# Pictures of the ECO layouts, the new cells marked in red
doc/img/trk_partition_eco.png: $(WRAP_PART_BUILD)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --lef $(SRAM_VIEWS)/lef/$(SRAM).lef \
	  --mark 'wrap_*' --mark '*u_corr.wrapped*' --mark '*u_corr.dump_wrap*' --out $@

doc/img/tiller_trk_eco.png: $(WRAP_TOP_BUILD)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --lef $(PLATFORM)/lef/sg13g2_io.lef --lef $(PLATFORM)/lef/bondpad_70x70.lef \
	  --lef $(WRAP_PART_BUILD)/abstract/$(PART).lef --mark 'wrap_*' --out $@

wrap-images: doc/img/trk_partition_eco.png doc/img/tiller_trk_eco.png
.PHONY: wrap-images
