# Memory BIST on the chip netlists

# Netlists of the top and of the partition that its four instances share.
# They are read as they stand and are not prerequisites, so that no layout
# stage is remade for this check.
CHIP_BIST_TOP_NETLIST ?= $(BUILD)/tiller_trk/final.v
CHIP_BIST_PART_NETLIST ?= $(BUILD)/trk_partition/final.v
CHIP_BIST_WORK ?= $(CHECKS_BUILD)/chip_bist
CHIP_BIST_BENCH ?= tb/trk_tb_pkg.sv tb/tiller_trk_tb.sv
CHIP_BIST_MODELS := $(CHECKS_MODELS) tb/physical_cells.v
CHIP_BIST_INCLUDE ?= .

# $(call chip_bist_run,NETLISTS,WORK,EXTRA_MODELS)
chip_bist_run = scripts/chip_bist.py --netlist $(1) --model $(strip $(CHIP_BIST_MODELS) $(3)) --bench $(CHIP_BIST_BENCH) \
  --include $(CHIP_BIST_INCLUDE) --run bist --work $(2) --simulate "$(call CHIP_SIM,tiller_trk_tb,$(2)/files.f)"

chip-bist:
	$(call chip_bist_run,$(CHIP_BIST_TOP_NETLIST) $(CHIP_BIST_PART_NETLIST),$(CHIP_BIST_WORK))

# Data bit 19 of every code SRAM reads stuck at 1
# Each macro of the partition netlist is swapped for a wrapper that forces
# the bit on its read data, and BIST must report the failing SRAMs.
CHIP_BIST_FAULT = $(CHIP_BIST_WORK)/fault

chip-bist-fault:
	mkdir -p $(CHIP_BIST_FAULT)
	sed -E 's/^( *)RM_IHPSG13_1P_256x32_c2_bm_bist /\1trk_sram_stuck_bit /' $(CHIP_BIST_PART_NETLIST) \
	  > $(CHIP_BIST_FAULT)/trk_partition.v
	@echo "chip-bist-fault: $$(grep -c '^ *trk_sram_stuck_bit ' $(CHIP_BIST_FAULT)/trk_partition.v) code SRAMs swapped"
	$(call expect_failure,chip-bist-fault,$(call chip_bist_run,$(CHIP_BIST_TOP_NETLIST) $(CHIP_BIST_FAULT)/trk_partition.v,$(CHIP_BIST_FAULT),tb/sram_stuck_bit.v),$(CHIP_BIST_FAULT)/check.log,FAIL bench: ERROR: .*BIST_CONTROL of partition [0-3].*read 0x00003f0[89a-f])

.PHONY: chip-bist chip-bist-fault
