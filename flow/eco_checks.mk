# Own checks on the ECO top, included by the Makefile

# ECO layout, netlist and sign-off run
# The checks read these files as they stand and never name them as
# prerequisites, so that a check starts no layout stage or sign-off run, and
# a missing file fails the check.
ECO_BUILD ?= $(BUILD)/$(TOP)_eco
ECO_CONFIG ?= signoff/$(TOP)_eco.toml
ECO_RUN ?= $(BUILD)/signoff/$(TOP)_eco
ECO_NETLIST ?= $(ECO_BUILD)/final.v
ECO_PART_NETLIST ?= $(PART_BUILD)/final.v

# Work folders apart from those of the signed-off top
ECO_CHECKS ?= $(BUILD)/checks_eco
ECO_FLAT ?= $(BUILD)/flat_eco
ECO_POWER ?= $(BUILD)/power_eco

# The top's recipes serve by sub-make. Both netlists are marked old there,
# because the partition's final.v has a rule that would otherwise remake it
# from its database.
ECO_AS_IS = -o $(ECO_NETLIST) -o $(ECO_PART_NETLIST)

# Floorplan targets
# The ECO has no placed stage, and its finished DEF holds the same cells.
eco-check-floorplan:
	@mkdir -p $(ECO_CHECKS)
	openroad -python -exit scripts/check_floorplan.py -- $(TOP) $(ECO_BUILD)/final.def $(TOP_LEFS) \
	  2>&1 | tee $(ECO_CHECKS)/floorplan.log

# Draw a VDD strap into the keep-out of a copy of the DEF
ECO_KEEPOUT_FAULT := $(ECO_CHECKS)/keepout_fault

eco-check-floorplan-fault:
	@mkdir -p $(ECO_KEEPOUT_FAULT)
	python3 tests/faults/keepout_strap.py --def $(ECO_BUILD)/final.def --out $(ECO_KEEPOUT_FAULT)/final.def
	$(call expect_failure,eco-check-floorplan-fault,openroad -python -exit scripts/check_floorplan.py -- $(TOP) $(ECO_KEEPOUT_FAULT)/final.def $(TOP_LEFS),$(ECO_KEEPOUT_FAULT)/floorplan.log,FAIL +no grid in the keep-out \(\[.VDD.\]\))

# Keep-out of the chip layout
# Fill and drawn metal, the grid's included, must both stay out of it.
eco_check_fill = $(PYTHON_EXE) scripts/check_fill.py --gds $(1) --def $(ECO_BUILD)/final.def --drawn

eco-check-fill:
	@mkdir -p $(ECO_CHECKS)
	$(call eco_check_fill,$(ECO_BUILD)/final.gds) 2>&1 | tee $(ECO_CHECKS)/fill.log

# The same strap drawn into a copy of the layout, which is removed after
# the check because it is as large as the layout
eco-check-fill-fault:
	@mkdir -p $(ECO_KEEPOUT_FAULT)
	$(PYTHON_EXE) tests/faults/keepout_strap.py --def $(ECO_BUILD)/final.def --gds $(ECO_BUILD)/final.gds \
	  --out $(ECO_KEEPOUT_FAULT)/final.gds
	$(call expect_failure,eco-check-fill-fault,$(call eco_check_fill,$(ECO_KEEPOUT_FAULT)/final.gds),$(ECO_KEEPOUT_FAULT)/fill.log,FAIL +TopMetal1 +[1-9][0-9]* drawn shapes in the keep-out)
	@rm -f $(ECO_KEEPOUT_FAULT)/final.gds

# Fill the sealed layout without its no-fill shapes
ECO_NOFILL_FAULT := $(ECO_CHECKS)/nofill_fault

$(ECO_NOFILL_FAULT)/filled.gds: $(ECO_BUILD)/sealed.gds flow/$(TOP)/fill.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/$(TOP)/fill.py --gds $< --out $@ --processes $(THREADS) 2>&1 | tee $(@D)/fill.log

eco-check-nofill-fault: $(ECO_NOFILL_FAULT)/filled.gds
	$(call expect_failure,eco-check-nofill-fault,$(call eco_check_fill,$<),$(ECO_NOFILL_FAULT)/check.log,FAIL +[A-Za-z0-9]+ +[1-9][0-9]* fill shapes in the keep-out)

# Strap joints of the chip grid
# Every TopMetal1 strap must meet a TopMetal2 strap of its net. The
# signed-off top passes too, since its grid removed the straps that did not.
check_straps = openroad -python -exit scripts/check_straps.py -- --def $(1) --lef $(TOP_LEFS)

eco-check-straps:
	@mkdir -p $(ECO_CHECKS)
	$(call check_straps,$(ECO_BUILD)/final.def) 2>&1 | tee $(ECO_CHECKS)/straps.log

top-check-straps:
	$(call check_straps,$(TOP_BUILD)/final.def)

# Cut out the TopMetal2 strap that alone joins the most TopMetal1 straps
ECO_STRAP_FAULT := $(ECO_CHECKS)/strap_fault

eco-check-straps-fault:
	@mkdir -p $(ECO_STRAP_FAULT)
	python3 tests/faults/strap_cut.py $(ECO_BUILD)/final.def $(ECO_STRAP_FAULT)/final.def
	$(call expect_failure,eco-check-straps-fault,$(call check_straps,$(ECO_STRAP_FAULT)/final.def),$(ECO_STRAP_FAULT)/check.log,FAIL (VDD|VSS): [0-9]+ of [0-9]+ TopMetal1 straps meet no TopMetal2 strap of their net)

# Supply feed points
# The ECO's [power] table is written from its layout. The partition's table
# is only compared, because the partition is not signed off again for the
# ECO and its feed points must not move.
eco_feed_points = openroad -python -exit scripts/feed_points.py -- --def $(ECO_BUILD)/final.def --lef $(TOP_LEFS) \
  --top-config $(1) --partition-config $(2) --partitions $(FEED_PARTITIONS) --keep-partition

eco-feed-points:
	@mkdir -p $(ECO_POWER)
	$(call eco_feed_points,$(ECO_CONFIG),signoff/$(PART).toml) 2>&1 | tee $(ECO_POWER)/feed_points.log

eco-feed-points-check:
	@mkdir -p $(ECO_POWER)
	$(call eco_feed_points,$(ECO_CONFIG),signoff/$(PART).toml) --check 2>&1 | tee $(ECO_POWER)/feed_points_check.log

# Judge copies of the tables, first with the ECO's first VSS point moved to
# x = 0, then with the partition's first VSS point moved while the ECO's
# table is written
ECO_FEED_FAULT := $(ECO_POWER)/feed_fault
ECO_FEED_MOVE := /^sources\.VSS = \[/{n;s/\(\["TopMetal[12]", \)[0-9.]*/\10.000/;}

eco-feed-points-fault:
	rm -rf $(ECO_FEED_FAULT)
	mkdir -p $(ECO_FEED_FAULT)/top $(ECO_FEED_FAULT)/partition
	cp $(ECO_CONFIG) signoff/$(PART).toml $(ECO_FEED_FAULT)/top/
	cp $(ECO_CONFIG) signoff/$(PART).toml $(ECO_FEED_FAULT)/partition/
	sed -i '$(ECO_FEED_MOVE)' $(ECO_FEED_FAULT)/top/$(notdir $(ECO_CONFIG))
	! cmp -s $(ECO_CONFIG) $(ECO_FEED_FAULT)/top/$(notdir $(ECO_CONFIG))
	$(call expect_failure,eco-feed-points-fault-top,$(call eco_feed_points,$(ECO_FEED_FAULT)/top/$(notdir $(ECO_CONFIG)),$(ECO_FEED_FAULT)/top/$(PART).toml) --check,$(ECO_FEED_FAULT)/top.log,FAIL .*$(notdir $(ECO_CONFIG)): committed feed points match the layout)
	sed -i '$(ECO_FEED_MOVE)' $(ECO_FEED_FAULT)/partition/$(PART).toml
	! cmp -s signoff/$(PART).toml $(ECO_FEED_FAULT)/partition/$(PART).toml
	$(call expect_failure,eco-feed-points-fault-partition,$(call eco_feed_points,$(ECO_FEED_FAULT)/partition/$(notdir $(ECO_CONFIG)),$(ECO_FEED_FAULT)/partition/$(PART).toml),$(ECO_FEED_FAULT)/partition.log,FAIL .*$(PART).toml: committed feed points match the layout)

# Current density at 1.25 times the workload's current
eco-current-density:
	$(MAKE) --no-print-directory current-density-top TOP_IR_RUN=$(ECO_RUN) POWER_BUILD=$(ECO_POWER)

# Judge the ECO's run with eight times its VDD current
ECO_CURRENT_FAULT := $(ECO_POWER)/current_fault

eco-current-density-fault:
	rm -rf $(ECO_CURRENT_FAULT)
	mkdir -p $(ECO_CURRENT_FAULT)
	python3 tests/faults/current_scaled.py $(ECO_RUN)/ir $(ECO_CURRENT_FAULT)/ir
	$(call expect_failure,eco-current-density-fault,$(call current_density,$(ECO_CURRENT_FAULT)) --odb $(ECO_RUN)/layout/final.odb,$(ECO_CURRENT_FAULT)/check.log,FAIL VDD [A-Za-z0-9]+: worst [0-9.]+% of its limit)

# Flat chip timing with the ECO top and its parasitics
eco_flat = FLAT_TOP_SPEF=$(ECO_BUILD)/final.spef FLAT_PART_NETLIST=$(ECO_PART_NETLIST)

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(eco_flat) FLAT_TOP_NETLIST=$(ECO_NETLIST) FLAT_BUILD=$(ECO_FLAT)

# Delay the clock of the beam port registers in the south-west arm of the
# ECO netlist, so that they are clocked late against the partition's
ECO_FLAT_FAULT := $(ECO_FLAT)/fault
ECO_FLAT_FAILURE := FAIL [a-z]+ [a-z]+ port register skew [0-9.]+ ns against 0.200 ns \(u_part_sw/beam_data_q\[[0-9]+\]

eco-flat-timing-fault:
	mkdir -p $(ECO_FLAT_FAULT)
	python3 tests/faults/flat_delayed_clock_buffer.py $(ECO_NETLIST) $(ECO_FLAT_FAULT)/$(TOP).v \
	  --register 'u_arm_sw\.beam_data_q\[0\]\$$_DFF_PN0_'
	$(call expect_failure,eco-flat-timing-fault,$(MAKE) --no-print-directory flat-timing $(eco_flat) FLAT_TOP_NETLIST=$(ECO_FLAT_FAULT)/$(TOP).v FLAT_BUILD=$(ECO_FLAT_FAULT),$(ECO_FLAT_FAULT)/check_fault.log,$(ECO_FLAT_FAILURE))

# Epoch strobe stages
eco-epoch:
	$(MAKE) --no-print-directory $(ECO_AS_IS) epoch-top EPOCH_TOP_NETLIST="$(ECO_NETLIST) $(ECO_PART_NETLIST)"

# Add one stage after the south-west arm's strobe register in the ECO netlist
ECO_EPOCH_FAULT := $(ECO_CHECKS)/epoch_fault

eco-epoch-fault:
	mkdir -p $(ECO_EPOCH_FAULT)
	python3 tests/faults/epoch_extra_stage.py $(ECO_NETLIST) $(ECO_EPOCH_FAULT)/$(TOP).v --replica 'u_arm_sw\.epoch_strobe_q'
	$(call expect_failure,eco-epoch-fault,$(MAKE) --no-print-directory $(ECO_AS_IS) -o $(ECO_EPOCH_FAULT)/$(TOP).v epoch-top EPOCH_TOP_NETLIST="$(ECO_EPOCH_FAULT)/$(TOP).v $(ECO_PART_NETLIST)",$(ECO_EPOCH_FAULT)/check.log,FAIL u_part_sw\.g_chan\[[0-5]\][^ ]*u_dump_gate[^ ]*: enabled by stage 5)

# Scan shift through every chain
eco-scan-shift:
	$(MAKE) --no-print-directory $(ECO_AS_IS) scan-shift-top SCAN_TOP_NETLIST="$(ECO_NETLIST) $(ECO_PART_NETLIST)" CHECKS_BUILD=$(ECO_CHECKS)

# Tie the scan input of the middle scan flop of the ECO netlist low
ECO_SCAN_FAULT := $(ECO_CHECKS)/scan_fault

eco-scan-shift-fault:
	mkdir -p $(ECO_SCAN_FAULT)
	python3 tests/faults/scan_broken_chain.py $(ECO_NETLIST) $(ECO_SCAN_FAULT)/$(TOP).v
	$(call expect_failure,eco-scan-shift-fault,$(MAKE) --no-print-directory $(ECO_AS_IS) -o $(ECO_SCAN_FAULT)/$(TOP).v scan-shift-top SCAN_TOP_NETLIST="$(ECO_SCAN_FAULT)/$(TOP).v $(ECO_PART_NETLIST)" CHECKS_BUILD=$(ECO_SCAN_FAULT),$(ECO_SCAN_FAULT)/check.log,FAIL chain sample_data.*cut there)

# Memory BIST on the chip netlists, and its stuck SRAM bit
eco_chip_bist = CHIP_BIST_TOP_NETLIST=$(ECO_NETLIST) CHIP_BIST_PART_NETLIST=$(ECO_PART_NETLIST) CHIP_BIST_WORK=$(ECO_CHECKS)/chip_bist

eco-chip-bist:
	$(MAKE) --no-print-directory chip-bist $(eco_chip_bist)

eco-chip-bist-fault:
	$(MAKE) --no-print-directory chip-bist-fault $(eco_chip_bist)

# Equivalence of the ECO netlist with the RTL
# The ECO keeps the synthesized netlist, so the stages of the top's
# synthesis still apply.
eco-equiv:
	@mkdir -p $(ECO_CHECKS)
	$(EQUIV_RUN) $(TOP_EQUIV_OPTIONS) --folder $(ECO_CHECKS)/equiv --netlist $(ECO_NETLIST) $(TOP_RTL) \
	  2>&1 | tee $(ECO_CHECKS)/equiv.log

# Change one gate of the register bus master in the ECO netlist
ECO_EQUIV_FAULT := $(ECO_CHECKS)/equiv_fault

eco-equiv-fault:
	@mkdir -p $(ECO_EQUIV_FAULT)
	python3 tests/faults/equiv_changed_gate.py $(ECO_NETLIST) $(ECO_EQUIV_FAULT)/$(TOP).v
	$(call expect_failure,eco-equiv-fault,$(EQUIV_RUN) $(TOP_EQUIV_OPTIONS) --folder $(ECO_EQUIV_FAULT)/check --netlist $(ECO_EQUIV_FAULT)/$(TOP).v $(TOP_RTL),$(ECO_EQUIV_FAULT)/equiv.log,equiv: $(TOP) differs at u_part_nw\.reg_wdata\[1\])

# Every check and every fault
# Each target runs alone, since each is pinned to THREADS.
ECO_CHECK_STEPS := eco-check-floorplan eco-check-fill eco-check-straps eco-feed-points-check eco-current-density \
  eco-flat-timing eco-epoch eco-scan-shift eco-chip-bist eco-equiv
ECO_FAULT_STEPS := eco-check-floorplan-fault eco-check-fill-fault eco-check-nofill-fault eco-check-straps-fault \
  eco-feed-points-fault eco-current-density-fault eco-flat-timing-fault eco-epoch-fault eco-scan-shift-fault \
  eco-chip-bist-fault eco-equiv-fault

eco-checks: $(ECO_CHECK_STEPS)
eco-checks-faults: $(ECO_FAULT_STEPS)

.NOTPARALLEL: eco-checks eco-checks-faults
.PHONY: $(ECO_CHECK_STEPS) $(ECO_FAULT_STEPS) eco-feed-points top-check-straps eco-checks eco-checks-faults
