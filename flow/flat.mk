# Flat chip timing, included by the Makefile

FLAT_BUILD := $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(BUILD)/tiller_trk/final.v
FLAT_TOP_SPEF ?= $(BUILD)/tiller_trk/final.spef
FLAT_PART_NETLIST ?= $(BUILD)/trk_partition/final.v
FLAT_PART_SPEF ?= $(BUILD)/trk_partition/final.spef
FLAT_INSTANCES := u_part_nw u_part_ne u_part_sw u_part_se
FLAT_MODES := func=constraints/tiller_trk_func.sdc shift=constraints/tiller_trk_shift.sdc

# Timing views by corner
# Pads are timed at the core voltage of each corner, as in the chip's
# sign-off configuration.
FLAT_IO_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
FLAT_LIBERTY := \
  slow=$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  slow=$(FLAT_IO_VIEWS)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  slow=$(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
  fast=$(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  fast=$(FLAT_IO_VIEWS)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  fast=$(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Boundary skew
# The port registers of the beam bus, the epoch strobe and the register bus
# must be clocked within 0.2 ns of the top registers across the boundary.
FLAT_SKEW_PORTS := beam_data* beam_valid epoch_strobe reg_*
FLAT_SKEW_LIMIT := 0.2

# $(call flat_run,PARTITION_NETLIST,PARTITION_SPEF,WORK)
# The layouts are not prerequisites, so that this check never rebuilds
# them. The check fails on a missing file instead.
flat_run = scripts/flat_timing/flat_timing.py --run "$(PNR_RUN)" --script scripts/flat_timing/flat_timing.tcl \
  --work $(3) --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
  --partition-netlist $(1) --partition-spef $(2) $(addprefix --instance ,$(FLAT_INSTANCES)) \
  $(addprefix --mode ,$(FLAT_MODES)) $(addprefix --liberty ,$(FLAT_LIBERTY)) \
  $(foreach pattern,$(FLAT_SKEW_PORTS),--skew-port '$(pattern)') --skew-limit $(FLAT_SKEW_LIMIT)

flat-timing:
	@mkdir -p $(FLAT_BUILD)
	$(call flat_run,$(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),$(FLAT_BUILD)) 2>&1 | tee $(FLAT_BUILD)/check.log

# Delay the clock of one beam port register in the partition netlist
FLAT_FAULT := $(FLAT_BUILD)/fault
FLAT_FAULT_FAILURE := FAIL [a-z]+ [a-z]+ port register skew [0-9.]+ ns against 0.200 ns \(u_part_[a-z]+/beam_data_q\[[0-9]+\]

flat-timing-fault:
	mkdir -p $(FLAT_FAULT)
	python3 tests/faults/flat_delayed_clock_buffer.py $(FLAT_PART_NETLIST) $(FLAT_FAULT)/partition.v
	$(call expect_failure,flat-timing-fault,$(call flat_run,$(FLAT_FAULT)/partition.v,$(FLAT_PART_SPEF),$(FLAT_FAULT)),$(FLAT_FAULT)/check.log,$(FLAT_FAULT_FAILURE))

.PHONY: flat-timing flat-timing-fault
