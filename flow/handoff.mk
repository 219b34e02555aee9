# Hand-off views, included by the Makefile

HANDOFF := $(BUILD)/handoff
HANDOFF_PART := $(HANDOFF)/$(PART)
HANDOFF_TOP := $(HANDOFF)/$(TOP)
HANDOFF_LOGS := $(HANDOFF)/logs
SIGNOFF_RUNS := $(BUILD)/signoff

# Name of the run that built the layouts, for the manifests
HANDOFF_RUN ?= $(notdir $(abspath $(BUILD)))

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
  $(SIGNOFF_RUNS)/$(PART)/report.json \
  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_RUNS)/$(PART)/parasitics/$(extraction_$(corner)).spef)
HANDOFF_TOP_INPUTS := $(addprefix $(TOP_BUILD)/final.,odb def gds v) \
  $(SIGNOFF_RUNS)/$(TOP)/report.json \
  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_RUNS)/$(TOP)/parasitics/$(extraction_$(corner)).spef)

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

# Partition views
# The layout, abstract, timing views and netlist are copied as sign-off
# read them, and the parasitics are those of its own extraction.
PART_HANDOFF_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib

handoff-partition: handoff-inputs
	rm -rf $(HANDOFF_PART)
	mkdir -p $(HANDOFF_PART) $(HANDOFF_LOGS)
	for kind in odb def gds v; do cp $(PART_BUILD)/final.$$kind $(HANDOFF_PART)/$(PART).$$kind; done
	cp $(PART_ABSTRACT)/$(PART).lef $(foreach corner,$(HANDOFF_CORNERS),$(PART_ABSTRACT)/$(PART)_$(corner).lib) $(HANDOFF_PART)/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_RUNS)/$(PART)/parasitics/$(extraction_$(corner)).spef $(HANDOFF_PART)/$(PART)_$(corner).spef;)
	$(call handoff_netlist,$(PART),$(PART_BUILD)/final.odb,$(HANDOFF_PART))
	$(call handoff_constraints,$(PART),func,$(PART_BUILD)/final.odb,$(PART_HANDOFF_LIBS),$(HANDOFF_PART))
	$(call handoff_constraints,$(PART),shift,$(PART_BUILD)/final.odb,$(PART_HANDOFF_LIBS),$(HANDOFF_PART))

# Chip timing views at the pads
# Pads are timed from the kit's I/O library, as sign-off times them, and the
# partitions from the views that the top read.
HANDOFF_IO_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
TOP_HANDOFF_LIBS_slow := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(HANDOFF_IO_LIBS)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PART_ABSTRACT)/$(PART)_slow.lib
TOP_HANDOFF_LIBS_typ := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(HANDOFF_IO_LIBS)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(PART_ABSTRACT)/$(PART)_typ.lib
TOP_HANDOFF_LIBS_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(HANDOFF_IO_LIBS)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(PART_ABSTRACT)/$(PART)_fast.lib

chip_model = HANDOFF_ODB=$(TOP_BUILD)/final.odb HANDOFF_TOP=$(TOP) HANDOFF_CORNER=$(1) \
  HANDOFF_LIBS="$(TOP_HANDOFF_LIBS_$(1))" HANDOFF_SDC=$(TOP_SDC) HANDOFF_SPEF=$(HANDOFF_TOP)/$(TOP)_$(1).spef \
  HANDOFF_OUT=$(HANDOFF_TOP)/$(TOP)_$(1).lib \
  $(PNR_RUN) scripts/handoff/timing_model.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(TOP)_model_$(1).log

# The chip abstract must carry every bond pad pin of the DEF and block the
# keep-out on every routing layer.
check_abstract = python3 scripts/handoff/check_abstract.py --lef $(1) --def $(TOP_BUILD)/final.def \
  --tech-lef $(PLATFORM)/lef/sg13g2_tech.lef --top $(TOP)

# Chip views
handoff-top: handoff-inputs
	rm -rf $(HANDOFF_TOP)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	for kind in odb def gds v; do cp $(TOP_BUILD)/final.$$kind $(HANDOFF_TOP)/$(TOP).$$kind; done
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_RUNS)/$(TOP)/parasitics/$(extraction_$(corner)).spef $(HANDOFF_TOP)/$(TOP)_$(corner).spef;)
	$(call handoff_netlist,$(TOP),$(TOP_BUILD)/final.odb,$(HANDOFF_TOP))
	HANDOFF_ODB=$(TOP_BUILD)/final.odb HANDOFF_OUT=$(HANDOFF_TOP)/$(TOP).lef \
	  $(PNR_RUN) scripts/handoff/abstract.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(TOP)_abstract.log
	$(call check_abstract,$(HANDOFF_TOP)/$(TOP).lef) | tee $(HANDOFF_LOGS)/$(TOP)_abstract_check.log
	$(call handoff_constraints,$(TOP),func,$(TOP_BUILD)/final.odb,$(TOP_HANDOFF_LIBS_slow),$(HANDOFF_TOP))
	$(call handoff_constraints,$(TOP),shift,$(TOP_BUILD)/final.odb,$(TOP_HANDOFF_LIBS_slow),$(HANDOFF_TOP))
	$(call chip_model,slow)
	$(call chip_model,typ)
	$(call chip_model,fast)

# Manifest of one level
# $(1) level, $(2) folder. The partition's files are also compared with
# those that the top's sign-off run read.
handoff_manifest = python3 scripts/handoff/manifest.py --folder $(2) --level $(1) --run $(HANDOFF_RUN) \
  --report $(SIGNOFF_RUNS)/$(1)/report.json --config signoff/$(1).toml \
  $(if $(filter $(PART),$(1)),--reader-report $(SIGNOFF_RUNS)/$(TOP)/report.json --reader-config signoff/$(TOP).toml)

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
	$(call expect_failure,handoff-manifest-fault,$(call handoff_manifest,$(PART),$(HANDOFF_FAULT)/$(PART)),$(HANDOFF_FAULT)/manifest.log,FAIL $(PART)\.lef is the \S+ that the $(TOP) sign-off run read)

# Chip abstract without its obstructions
handoff-abstract-fault:
	@test -f $(HANDOFF_TOP)/$(TOP).lef || { echo "handoff-abstract-fault: make handoff has not finished"; exit 1; }
	mkdir -p $(HANDOFF_FAULT)
	sed '/^  OBS/,/^  END$$/d' $(HANDOFF_TOP)/$(TOP).lef > $(HANDOFF_FAULT)/$(TOP).lef
	$(call expect_failure,handoff-abstract-fault,$(call check_abstract,$(HANDOFF_FAULT)/$(TOP).lef),$(HANDOFF_FAULT)/abstract.log,FAIL [A-Za-z0-9]+: the keep-out .* is an obstruction of the abstract, but)

.PHONY: handoff-inputs handoff-partition handoff-top handoff handoff-manifest-fault handoff-abstract-fault
