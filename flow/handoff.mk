# Hand-off views, included by the Makefile

HANDOFF ?= $(BUILD)/handoff
HANDOFF_PART := $(HANDOFF)/$(PART)
HANDOFF_TOP := $(HANDOFF)/$(TOP)
HANDOFF_LOGS := $(HANDOFF)/logs
SIGNOFF_RUNS := $(BUILD)/signoff

# Chip views come from the top and its own sign-off run
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_TOP_CONFIG ?= signoff/$(TOP).toml
HANDOFF_TOP_RUN_DIR ?= $(SIGNOFF_RUNS)/$(TOP)
HANDOFF_PART_CONFIG ?= signoff/$(PART).toml
HANDOFF_PART_RUN_DIR ?= $(SIGNOFF_RUNS)/$(PART)

# Name of the run that built the layouts, for the manifests
# A release gives it as RUN_NAME, and other builds take the build folder's.
RUN_NAME ?= $(notdir $(abspath $(BUILD)))
HANDOFF_RUN ?= $(RUN_NAME)

# Extraction corners of sign-off by the short names of the views
HANDOFF_CORNERS := slow typ fast
extraction_slow := slow_1p08V_125C
extraction_typ := typ_1p20V_25C
extraction_fast := fast_1p32V_m40C

# Finished files of the last whole sign-off
# They are checked by hand and are never prerequisites, so that the
# hand-off cannot start a layout stage or a sign-off run.
HANDOFF_PART_INPUTS := $(addprefix $(PART_BUILD)/final.,odb def gds v) \
  $(PART_ABSTRACT)/$(PART).lef $(foreach corner,$(HANDOFF_CORNERS),$(PART_ABSTRACT)/$(PART)_$(corner).lib) \
  $(HANDOFF_PART_RUN_DIR)/report.json $(HANDOFF_PART_RUN_DIR)/decks/database.tsv \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_RUN_DIR)/parasitics/$(extraction_$(corner)).spef)
HANDOFF_TOP_INPUTS := $(addprefix $(HANDOFF_TOP_BUILD)/final.,odb def gds v) \
  $(HANDOFF_TOP_RUN_DIR)/report.json $(HANDOFF_TOP_RUN_DIR)/decks/database.tsv \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_RUN_DIR)/parasitics/$(extraction_$(corner)).spef)

handoff-inputs:
	@for file in $(HANDOFF_PART_INPUTS) $(HANDOFF_TOP_INPUTS); do \
	  if [ ! -f $$file ]; then echo "handoff: $$file is missing, so the last make signoff did not finish"; exit 1; fi; \
	done
	@echo "handoff: every finished file is there"

# Constraints of one level and mode, written on the final layout
# $(1) level, $(2) mode, $(3) database, $(4) slow Liberty, $(5) hand-off folder
handoff_constraints = HANDOFF_ODB=$(3) HANDOFF_LIBS="$(4)" HANDOFF_SDC=constraints/$(1)_$(2).sdc \
  HANDOFF_SPEF=$(5)/$(1)_slow.spef HANDOFF_OUT=$(5)/$(1)_$(2).sdc \
  $(PNR_RUN) scripts/handoff/constraints.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log

# Netlist of one level with supply ports
handoff_netlist = HANDOFF_ODB=$(2) HANDOFF_OUT=$(3)/$(1).pg.v \
  $(PNR_RUN) scripts/handoff/netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_netlist.log

# Prove a netlist with supply ports equal to the database that a sign-off
# run's LVS compared with the GDS: every instance, master, pin connection
# and port, supply pins included
# $(1) level, $(2) netlist, $(3) sign-off run folder
check_pg_netlist = python3 scripts/handoff/check_pg_netlist.py --netlist $(2) --run $(3) --top $(1)

# Partition views
# The layout, abstract, timing views and netlist are copied as sign-off
# read them, and the parasitics are those of its own extraction.
PART_HANDOFF_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib

handoff-partition: handoff-inputs
	rm -rf $(HANDOFF_PART)
	mkdir -p $(HANDOFF_PART) $(HANDOFF_LOGS)
	for kind in odb def gds v; do cp $(PART_BUILD)/final.$$kind $(HANDOFF_PART)/$(PART).$$kind; done
	cp $(PART_ABSTRACT)/$(PART).lef $(foreach corner,$(HANDOFF_CORNERS),$(PART_ABSTRACT)/$(PART)_$(corner).lib) $(HANDOFF_PART)/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_PART_RUN_DIR)/parasitics/$(extraction_$(corner)).spef $(HANDOFF_PART)/$(PART)_$(corner).spef;)
	$(call handoff_netlist,$(PART),$(PART_BUILD)/final.odb,$(HANDOFF_PART))
	$(call check_pg_netlist,$(PART),$(HANDOFF_PART)/$(PART).pg.v,$(HANDOFF_PART_RUN_DIR)) \
	  --out $(HANDOFF_LOGS)/$(PART)_pg_netlist.json 2>&1 | tee $(HANDOFF_LOGS)/$(PART)_pg_netlist.log
	$(call handoff_constraints,$(PART),func,$(PART_BUILD)/final.odb,$(PART_HANDOFF_LIBS),$(HANDOFF_PART))
	$(call handoff_constraints,$(PART),shift,$(PART_BUILD)/final.odb,$(PART_HANDOFF_LIBS),$(HANDOFF_PART))

# Chip timing views at the pads
# Pads are timed from the kit's I/O library, as sign-off times them. The
# constraints read the partitions through the views that the top read.
HANDOFF_IO_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
TOP_HANDOFF_LIBS_slow := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(HANDOFF_IO_LIBS)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PART_ABSTRACT)/$(PART)_slow.lib
TOP_HANDOFF_LIBS_typ := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(HANDOFF_IO_LIBS)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(PART_ABSTRACT)/$(PART)_typ.lib
TOP_HANDOFF_LIBS_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(HANDOFF_IO_LIBS)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(PART_ABSTRACT)/$(PART)_fast.lib

# Views of the flat chip at one corner: cells, pads and SRAM
chip_sram_slow := slow_1p08V_125C
chip_sram_typ := typ_1p20V_25C
chip_sram_fast := fast_1p32V_m55C
chip_liberty = $(filter-out $(PART_ABSTRACT)/%,$(TOP_HANDOFF_LIBS_$(1))) $(SRAM_VIEWS)/lib/$(SRAM)_$(chip_sram_$(1)).lib

# The model is written on the flat chip, with the partition netlist under
# each instance and sign-off's extraction of both levels at the corner,
# because the partition's timing views hold the layout flow's extraction.
# It is written into the log folder first, because the writer gives IOVDD
# the core voltage. The view then takes the I/O library's supplies.
chip_model = HANDOFF_ODB=$(HANDOFF_TOP_BUILD)/final.odb HANDOFF_TOP=$(TOP) HANDOFF_CORNER=$(1) \
  HANDOFF_LIBS="$(call chip_liberty,$(1))" HANDOFF_SDC=$(TOP_SDC) \
  HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_BUILD)/final.v HANDOFF_PARTITION_NETLIST=$(PART_BUILD)/final.v \
  HANDOFF_INSTANCES="$(FLAT_INSTANCES)" HANDOFF_TOP_SPEF=$(HANDOFF_TOP_RUN_DIR)/parasitics/$(extraction_$(1)).spef \
  HANDOFF_PARTITION_SPEF=$(HANDOFF_PART_RUN_DIR)/parasitics/$(extraction_$(1)).spef \
  HANDOFF_OUT=$(HANDOFF_LOGS)/$(TOP)_model_$(1).lib \
  $(PNR_RUN) scripts/handoff/timing_model.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(TOP)_model_$(1).log && \
  python3 scripts/handoff/liberty_supplies.py --model $(HANDOFF_LOGS)/$(TOP)_model_$(1).lib \
  --io-liberty $(filter $(HANDOFF_IO_LIBS)/%,$(TOP_HANDOFF_LIBS_$(1))) --out $(HANDOFF_TOP)/$(TOP)_$(1).lib \
  2>&1 | tee -a $(HANDOFF_LOGS)/$(TOP)_model_$(1).log

# The chip abstract must carry every bond pad pin of the DEF and block the
# keep-out on every routing layer.
check_abstract = python3 scripts/handoff/check_abstract.py --lef $(1) --def $(HANDOFF_TOP_BUILD)/final.def \
  --tech-lef $(PLATFORM)/lef/sg13g2_tech.lef --top $(TOP)

# Chip views
handoff-top: handoff-inputs
	rm -rf $(HANDOFF_TOP)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	for kind in odb def gds v; do cp $(HANDOFF_TOP_BUILD)/final.$$kind $(HANDOFF_TOP)/$(TOP).$$kind; done
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_TOP_RUN_DIR)/parasitics/$(extraction_$(corner)).spef $(HANDOFF_TOP)/$(TOP)_$(corner).spef;)
	$(call handoff_netlist,$(TOP),$(HANDOFF_TOP_BUILD)/final.odb,$(HANDOFF_TOP))
	$(call check_pg_netlist,$(TOP),$(HANDOFF_TOP)/$(TOP).pg.v,$(HANDOFF_TOP_RUN_DIR)) \
	  --out $(HANDOFF_LOGS)/$(TOP)_pg_netlist.json 2>&1 | tee $(HANDOFF_LOGS)/$(TOP)_pg_netlist.log
	HANDOFF_ODB=$(HANDOFF_TOP_BUILD)/final.odb HANDOFF_OUT=$(HANDOFF_TOP)/$(TOP).lef \
	  $(PNR_RUN) scripts/handoff/abstract.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(TOP)_abstract.log
	$(call check_abstract,$(HANDOFF_TOP)/$(TOP).lef) | tee $(HANDOFF_LOGS)/$(TOP)_abstract_check.log
	$(call handoff_constraints,$(TOP),func,$(HANDOFF_TOP_BUILD)/final.odb,$(TOP_HANDOFF_LIBS_slow),$(HANDOFF_TOP))
	$(call handoff_constraints,$(TOP),shift,$(HANDOFF_TOP_BUILD)/final.odb,$(TOP_HANDOFF_LIBS_slow),$(HANDOFF_TOP))
	$(call chip_model,slow)
	$(call chip_model,typ)
	$(call chip_model,fast)

# Manifest of one level
# $(1) level, $(2) folder. The partition's files are also compared with
# those that the top's sign-off run read, and each netlist with supply ports
# with the record of its proof.
handoff_run_dir = $(if $(filter $(PART),$(1)),$(HANDOFF_PART_RUN_DIR),$(HANDOFF_TOP_RUN_DIR))
handoff_config = $(if $(filter $(PART),$(1)),$(HANDOFF_PART_CONFIG),$(HANDOFF_TOP_CONFIG))
handoff_manifest = python3 scripts/handoff/manifest.py --folder $(2) --level $(1) --run $(HANDOFF_RUN) \
  --report $(call handoff_run_dir,$(1))/report.json --config $(call handoff_config,$(1)) \
  --netlist-proof $(HANDOFF_LOGS)/$(1)_pg_netlist.json \
  $(if $(filter $(PART),$(1)),--reader-report $(HANDOFF_TOP_RUN_DIR)/report.json --reader-config $(HANDOFF_TOP_CONFIG))

# Every view, then the power reports, then the manifests that list them
handoff: handoff-partition handoff-top
	$(MAKE) --no-print-directory power-reports
	$(call handoff_manifest,$(PART),$(HANDOFF_PART)) 2>&1 | tee $(HANDOFF_LOGS)/$(PART)_manifest.log
	$(call handoff_manifest,$(TOP),$(HANDOFF_TOP)) 2>&1 | tee $(HANDOFF_LOGS)/$(TOP)_manifest.log

# Manifest of a partition folder whose LEF has lost its obstructions, so
# that it differs from the LEF that the top read
HANDOFF_FAULT := $(HANDOFF)/fault

handoff-manifest-fault:
	@test -f $(HANDOFF_PART)/manifest.json || { echo "handoff-manifest-fault: make handoff has not finished"; exit 1; }
	rm -rf $(HANDOFF_FAULT)/$(PART)
	mkdir -p $(HANDOFF_FAULT)/$(PART)
	for file in $(abspath $(HANDOFF_PART))/*; do ln -s $$file $(HANDOFF_FAULT)/$(PART)/; done
	rm $(HANDOFF_FAULT)/$(PART)/$(PART).lef $(HANDOFF_FAULT)/$(PART)/manifest.json
	sed '/^  OBS/,/^  END$$/d' $(HANDOFF_PART)/$(PART).lef > $(HANDOFF_FAULT)/$(PART)/$(PART).lef
	$(call expect_failure,handoff-manifest-fault,$(call handoff_manifest,$(PART),$(HANDOFF_FAULT)/$(PART)),$(HANDOFF_FAULT)/manifest.log,FAIL $(PART)\.lef is the \S+ that the \S+ sign-off run read)

# Chip netlist with supply ports in which the first VDD pin of a cell is on VSS
handoff-netlist-fault:
	@test -f $(HANDOFF_TOP)/$(TOP).pg.v || { echo "handoff-netlist-fault: make handoff has not finished"; exit 1; }
	mkdir -p $(HANDOFF_FAULT)
	sed '0,/\.VDD(VDD)/s//.VDD(VSS)/' $(HANDOFF_TOP)/$(TOP).pg.v > $(HANDOFF_FAULT)/$(TOP).pg.v
	! cmp -s $(HANDOFF_TOP)/$(TOP).pg.v $(HANDOFF_FAULT)/$(TOP).pg.v
	$(call expect_failure,handoff-netlist-fault,$(call check_pg_netlist,$(TOP),$(HANDOFF_FAULT)/$(TOP).pg.v,$(HANDOFF_TOP_RUN_DIR)),$(HANDOFF_FAULT)/netlist.log,FAIL [1-9][0-9]* pin connections differ)

# Chip abstract without its obstructions
handoff-abstract-fault:
	@test -f $(HANDOFF_TOP)/$(TOP).lef || { echo "handoff-abstract-fault: make handoff has not finished"; exit 1; }
	mkdir -p $(HANDOFF_FAULT)
	sed '/^  OBS/,/^  END$$/d' $(HANDOFF_TOP)/$(TOP).lef > $(HANDOFF_FAULT)/$(TOP).lef
	$(call expect_failure,handoff-abstract-fault,$(call check_abstract,$(HANDOFF_FAULT)/$(TOP).lef),$(HANDOFF_FAULT)/abstract.log,FAIL [A-Za-z0-9]+: the keep-out .* is an obstruction of the abstract, but)

.PHONY: handoff-inputs handoff-partition handoff-top handoff handoff-manifest-fault handoff-netlist-fault \
  handoff-abstract-fault

# Chip Liberty pad arcs against flat timing
# The chip is timed flat with the partition netlist and the sign-off
# extraction of both levels at each corner, and each arc of the chip Liberty
# is read at the constraints' slew and load. Between those index points the
# tables can stray from the curve by up to 46 ps at the slow corner (the
# clock-to-out tables at 10 pF), so the tolerance is 50 ps.
PAD_ARCS_CORNERS ?= $(HANDOFF_CORNERS)
PAD_ARCS_TOLERANCE := 0.050
PAD_ARCS_WORK ?= $(HANDOFF)/pad_arcs

# $(call pad_arcs_run,FOLDER OF THE CHIP LIBERTY,WORK)
pad_arcs_run = scripts/handoff/compare_pad_arcs.py --run "$(PNR_RUN)" --script scripts/handoff/pad_arcs.tcl \
  --work $(2) --top $(TOP) --top-netlist $(HANDOFF_TOP_BUILD)/final.v --partition-netlist $(PART_BUILD)/final.v \
  $(addprefix --instance ,$(FLAT_INSTANCES)) --sdc $(TOP_SDC) --tolerance $(PAD_ARCS_TOLERANCE) \
  $(foreach corner,$(PAD_ARCS_CORNERS),--model $(corner)=$(1)/$(TOP)_$(corner).lib \
    $(addprefix --liberty $(corner)=,$(call chip_liberty,$(corner))) \
    --top-spef $(corner)=$(HANDOFF_TOP_RUN_DIR)/parasitics/$(extraction_$(corner)).spef \
    --partition-spef $(corner)=$(HANDOFF_PART_RUN_DIR)/parasitics/$(extraction_$(corner)).spef)

handoff-pad-arcs:
	@mkdir -p $(PAD_ARCS_WORK)
	$(call pad_arcs_run,$(HANDOFF_TOP),$(PAD_ARCS_WORK)) 2>&1 | tee $(PAD_ARCS_WORK)/check.log

# Chip Liberty whose late clock-to-out of spi_miso is a tenth too long
PAD_ARCS_FAULT := $(HANDOFF_FAULT)/pad_arcs

handoff-pad-arcs-fault: PAD_ARCS_CORNERS := slow
handoff-pad-arcs-fault:
	@test -f $(HANDOFF_TOP)/$(TOP)_slow.lib || { echo "handoff-pad-arcs-fault: make handoff has not finished"; exit 1; }
	mkdir -p $(PAD_ARCS_FAULT)
	python3 tests/faults/liberty_scaled_arc.py $(HANDOFF_TOP)/$(TOP)_slow.lib $(PAD_ARCS_FAULT)/$(TOP)_slow.lib
	$(call expect_failure,handoff-pad-arcs-fault,$(call pad_arcs_run,$(PAD_ARCS_FAULT),$(PAD_ARCS_FAULT)),$(PAD_ARCS_FAULT)/check.log,FAIL slow: late spi_sclk rise to spi_miso rise: .* against 0\.050 ns)

.PHONY: handoff-pad-arcs handoff-pad-arcs-fault
