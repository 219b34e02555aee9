# Project checks outside sign-off, included by the Makefile

include tools/checks.mk

BUILD ?= build
CHECKS_BUILD := $(BUILD)/checks
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
CHECKS_LIBERTY := $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/$(CHECKS_SRAM)_slow_1p08V_125C.lib
# Cells of the pad ring with a layout and no function
CHECKS_PHYSICAL := bondpad_70x70 sg13g2_Corner 'sg13g2_Filler[0-9]+'
CHECKS_MODELS := $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/$(CHECKS_SRAM).v
CHECKS_RTL = $(sort $(wildcard $(1)/common/*.sv)) $(sort $(wildcard $(1)/partition/*.sv)) \
  $(sort $(wildcard $(1)/top/*.sv))

# Expect a check to fail
# $(1) name, $(2) command, $(3) log, $(4) pattern of the failure that the
# fault must cause. A fault run passes only when the check exits non-zero and
# reports that failure, so a check that cannot run does not count.
define expect_failure
	@mkdir -p $(dir $(3))
	@$(2) 2>&1 | tee $(3); status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] && grep -q -E '$(4)' $(3); then \
	  echo "$(1): the check reports the deliberate fault, as it must"; echo "1 passed, 0 failed"; \
	else \
	  echo "$(1): the check does not report the deliberate fault"; echo "0 passed, 1 failed"; exit 1; \
	fi
endef

# Four-state reset check
# The chip starts from unknown values in each mode, and rst_n is held low
# for its minimum length with every clock running.
XCHECK_SOURCES ?= $(call CHECKS_RTL,rtl)
XCHECK_MODES := func:0:0 test:1:0 shift:1:1
XCHECK_MODELS ?= $(CHECKS_MODELS)
xcheck_run = scripts/xcheck/xcheck.py --source $(1) --model $(XCHECK_MODELS) \
  --bench tb/xcheck_tb.sv $(addprefix --mode ,$(XCHECK_MODES)) --work $(2) \
  --simulate "$(call CHECK_SIM,xcheck_tb,$(2)/files.f)"

xcheck:
	$(call xcheck_run,$(XCHECK_SOURCES),$(CHECKS_BUILD)/xcheck)

# The same on the chip netlist, the partition's module read from its own
XCHECK_NETLIST ?= $(BUILD)/tiller_trk/synth.v $(BUILD)/trk_partition/synth.v

xcheck-netlist:
	$(call xcheck_run,$(XCHECK_NETLIST),$(CHECKS_BUILD)/xcheck_netlist)

# Apply the fault patch to a copy of the RTL
# The copy's file names are left to the shell, because make expands the
# recipe before the copy exists.
XCHECK_FAULT := $(CHECKS_BUILD)/xcheck_fault

xcheck-fault:
	rm -rf $(XCHECK_FAULT)
	mkdir -p $(XCHECK_FAULT)
	cp -r rtl $(XCHECK_FAULT)/
	patch -p1 -d $(XCHECK_FAULT) < tests/faults/xcheck_reset.patch
	$(call expect_failure,xcheck-fault,$(call xcheck_run,$(addprefix $(XCHECK_FAULT)/rtl/,common/*.sv partition/*.sv top/*.sv),$(XCHECK_FAULT)),$(XCHECK_FAULT)/check.log,FAIL mode func: u_part_[a-z]+\.epoch_strobe)

# Epoch stage check
# Functional mode, so the scan flops take their D input.
EPOCH_PART_NETLIST ?= $(BUILD)/trk_partition/final.v
EPOCH_TOP_NETLIST ?= $(BUILD)/tiller_trk/final.v $(BUILD)/trk_partition/final.v
EPOCH_CHANNELS ?= 6
epoch_run = scripts/check_epoch.py $(addprefix --netlist ,$(1)) $(addprefix --liberty ,$(CHECKS_LIBERTY)) \
  $(addprefix --physical ,$(CHECKS_PHYSICAL)) --hold scan_en=0 --hold test_mode=0

epoch-partition: $(EPOCH_PART_NETLIST)
	$(call epoch_run,$(EPOCH_PART_NETLIST)) --top trk_partition --start-port epoch_strobe \
	  --channels $(EPOCH_CHANNELS)

epoch-top: $(EPOCH_TOP_NETLIST)
	$(call epoch_run,$(EPOCH_TOP_NETLIST)) --top tiller_trk --start-register 'u_timebase[./]epoch_strobe\b' \
	  --channels $$(( 4 * $(EPOCH_CHANNELS) )) --partitions 4

# Add one stage to channel 3 of the partition netlist
EPOCH_FAULT := $(CHECKS_BUILD)/epoch_fault

epoch-fault: $(EPOCH_PART_NETLIST)
	mkdir -p $(EPOCH_FAULT)
	python3 tests/faults/epoch_extra_stage.py $(EPOCH_PART_NETLIST) $(EPOCH_FAULT)/fault.v
	$(call expect_failure,epoch-fault,$(call epoch_run,$(EPOCH_FAULT)/fault.v) --top trk_partition --start-port epoch_strobe --channels $(EPOCH_CHANNELS),$(EPOCH_FAULT)/check.log,FAIL g_chan\[3\][^ ]*u_dump_gate[^ ]*: enabled by stage 5)

# Scan shift simulation
# Shift mode: test_mode and scan_en high, resets released, SPI frame closed.
SCAN_PART_NETLIST ?= $(BUILD)/trk_partition/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/tiller_trk/final.v $(BUILD)/trk_partition/final.v
SCAN_PART_CHAINS := scan_in[0]:scan_out[0] scan_in[1]:scan_out[1] scan_in[2]:scan_out[2]
SCAN_TOP_CHAINS := sample_data[0]:irq sample_data[1]:epoch sample_data[2]:spi_miso
scan_run = scripts/scan_shift/scan_shift.py $(addprefix --netlist ,$(1)) $(addprefix --liberty ,$(CHECKS_LIBERTY)) \
  $(addprefix --physical ,$(CHECKS_PHYSICAL)) \
  $(addprefix --model ,$(CHECKS_MODELS)) --clock clk_core --period 40 --work $(2) \
  --simulate "$(call CHECK_SIM,scan_shift_tb,$(2)/files.f)"

scan-shift-partition: $(SCAN_PART_NETLIST)
	$(call scan_run,$(SCAN_PART_NETLIST),$(CHECKS_BUILD)/scan_partition) --top trk_partition \
	  $(foreach chain,$(SCAN_PART_CHAINS),--chain '$(chain)') --hold test_mode=1 --hold scan_en=1 --hold rst_n=1

scan-shift-top: $(SCAN_TOP_NETLIST)
	$(call scan_run,$(SCAN_TOP_NETLIST),$(CHECKS_BUILD)/scan_top) --top tiller_trk \
	  $(foreach chain,$(SCAN_TOP_CHAINS),--chain '$(chain)') --hold test_mode=1 --hold scan_en=1 --hold rst_n=1 --hold spi_cs_n=1

# Tie one scan input of the partition netlist low
SCAN_FAULT := $(CHECKS_BUILD)/scan_fault

scan-shift-fault: $(SCAN_PART_NETLIST)
	mkdir -p $(SCAN_FAULT)
	python3 tests/faults/scan_broken_chain.py $(SCAN_PART_NETLIST) $(SCAN_FAULT)/fault.v
	$(call expect_failure,scan-shift-fault,$(call scan_run,$(SCAN_FAULT)/fault.v,$(SCAN_FAULT)) --top trk_partition $(foreach chain,$(SCAN_PART_CHAINS),--chain '$(chain)') --hold test_mode=1 --hold scan_en=1 --hold rst_n=1,$(SCAN_FAULT)/check.log,FAIL chain scan_in.*cut there)

# Take the test-mode bypass away from one reset source at each level: a
# channel's soft-reset bit in the partition, and the spi_cs_n frame reset at
# the top, where spi_cs_n idles high. Shift must then fail on the flops
# behind it.
SCAN_RESET_FAULT := $(CHECKS_BUILD)/scan_reset_fault

scan-reset-fault: $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST)
	mkdir -p $(SCAN_RESET_FAULT)
	python3 tests/faults/scan_reset_bypass.py $(SCAN_PART_NETLIST) $(SCAN_RESET_FAULT)/partition.v \
	  --instance 'u_regs.g_reset[3].u_gate.u_bypass'
	$(call expect_failure,scan-reset-fault-partition,$(call scan_run,$(SCAN_RESET_FAULT)/partition.v,$(SCAN_RESET_FAULT)/partition) --top trk_partition $(foreach chain,$(SCAN_PART_CHAINS),--chain '$(chain)') --hold test_mode=1 --hold scan_en=1 --hold rst_n=1,$(SCAN_RESET_FAULT)/partition.log,FAIL chain scan_in.*g_chan\[3\].*RESET_B is not held by the test settings)
	python3 tests/faults/scan_reset_bypass.py $(firstword $(SCAN_TOP_NETLIST)) $(SCAN_RESET_FAULT)/top.v \
	  --instance 'u_reset_gate_spi_frame.u_bypass'
	$(call expect_failure,scan-reset-fault-top,$(call scan_run,$(SCAN_RESET_FAULT)/top.v $(SCAN_PART_NETLIST),$(SCAN_RESET_FAULT)/top) --top tiller_trk $(foreach chain,$(SCAN_TOP_CHAINS),--chain '$(chain)') --hold test_mode=1 --hold scan_en=1 --hold rst_n=1 --hold spi_cs_n=1,$(SCAN_RESET_FAULT)/top.log,FAIL chain sample_data.*u_spi\..*the test settings hold its clear active)

checks-faults: xcheck-fault epoch-fault scan-shift-fault scan-reset-fault floorplan-fault

.PHONY: xcheck xcheck-netlist xcheck-fault epoch-partition epoch-top epoch-fault scan-shift-partition scan-shift-top \
  scan-shift-fault scan-reset-fault checks-faults

# Floorplan check against a partition with one SRAM turned
FLOORPLAN_FAULT := $(CHECKS_BUILD)/floorplan_fault
floorplan-fault: $(BUILD)/trk_partition/placed.odb
	mkdir -p $(FLOORPLAN_FAULT)
	python3 tests/faults/floorplan_flipped_sram.py $(BUILD)/trk_partition/placed.def $(FLOORPLAN_FAULT)/placed.def
	$(call expect_failure,floorplan-fault,openroad -python -exit scripts/check_floorplan.py -- trk_partition $(FLOORPLAN_FAULT)/placed.def $(KIT_LEFS),$(FLOORPLAN_FAULT)/check.log,FAIL .*is flush with neither|FAIL .*north row is R0)

.PHONY: floorplan-fault
