# Tiller-TRK build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD := build
SIGNOFF_HOME ?= /opt/signoff
PYTHON_EXE ?= python3

# Kit views
# Standard cells come from the kit's place-and-route platform, which sign-off
# reads too, and the SRAM from the kit, since the platform lacks its size.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
KIT_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(SRAM).lef
KIT_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(PLATFORM)/lib/sg13g2_stdcell_$(corner).lib) \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(SRAM_VIEWS)/lib/$(SRAM)_$(corner).lib)

# Stage inputs
# A stage reruns only when the sha256 of its inputs or settings changes. The
# stamp file is rewritten only then, so a rebuilt file with the same content
# stops the chain there.
define stamp_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "make: inputs of $(notdir $(basename $@)) changed"; fi
endef

FORCE:
.PHONY: FORCE

# Layout stage of a block
# $(1) block, $(2) target prefix, $(3) stage, $(4) script, $(5) database it
# starts from, $(6) other inputs. The stage writes $(3).odb and $(3).def into
# the block's build folder, and the target is $(2)-$(3).
define layout_stage
$$($(1)_BUILD)/$(3).sha: $(5) $$($(1)_FLOW) flow/$(1)/$(4).tcl $(6) FORCE
	$$(call stamp_inputs,$$($(1)_ENV))

$$($(1)_BUILD)/$(3).odb: $$($(1)_BUILD)/$(3).sha
	@mkdir -p $$($(1)_BUILD)/logs
	$$($(1)_ENV) $$(PNR_RUN) flow/$(1)/$(4).tcl 2>&1 | tee $$($(1)_BUILD)/logs/$(4).log

$(2)-$(3): $$($(1)_BUILD)/$(3).odb
.PHONY: $(2)-$(3)
endef

# Channel partition
PART := trk_partition
PART_BUILD ?= $(BUILD)/$(PART)
PART_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
PART_SDC := constraints/$(PART)_func.sdc
trk_partition_BUILD = $(PART_BUILD)
trk_partition_FLOW := flow/lib/flow.tcl flow/$(PART)/setup.tcl $(PART_SDC) $(KIT_LEFS) $(KIT_LIBS)
trk_partition_ENV = BLOCK_BUILD=$(PART_BUILD) FLOW_HOOKS=$(PNR_HOOKS) THREADS=$(THREADS)

# Synthesis
# The slow corner only, the SRAM's view last. Pads are barred because their
# buffers would otherwise serve as logic.
PART_SYNTH_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
PART_SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sdf*
PART_SYNTH_ENV = SYNTH_TOP=$(PART) SYNTH_DIR=$(PART_BUILD)/synth THREADS=$(THREADS) \
  SYNTH_LIBS="$(PART_SYNTH_LIBS)" SYNTH_DONT_USE="$(PART_SYNTH_DONT_USE)" \
  TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef SYNTH_RTL="$(PART_RTL)" \
  SYNTH_SDC=$(PART_SDC) SIGNOFF_HOME=$(SIGNOFF_HOME)

$(PART_BUILD)/synth.sha: $(PART_RTL) $(SYNTH_SCRIPT) $(PART_SDC) $(PART_SYNTH_LIBS) tools/tools.mk \
  scripts/count_cells.py FORCE
	$(call stamp_inputs,$(PART_SYNTH_ENV))

$(PART_BUILD)/synth.v: $(PART_BUILD)/synth.sha
	@mkdir -p $(PART_BUILD)/synth $(PART_BUILD)/logs $(PART_BUILD)/reports
	$(PART_SYNTH_ENV) $(SYNTH_RUN) 2>&1 | tee $(PART_BUILD)/logs/synth.log
	cp $(PART_BUILD)/synth/synth.v $@
	scripts/count_cells.py $@ $(addprefix --liberty ,$(PART_SYNTH_LIBS)) | tee $(PART_BUILD)/reports/cells.rpt

partition-synth: $(PART_BUILD)/synth.v
.PHONY: partition-synth

# Cell and SRAM layouts for the streams
PART_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/$(SRAM).gds

# Layout stages
# The ECO stage mends timing on the routed database with the fill of the
# routed layout counted, before the finish adds fill cells and extracts.
$(eval $(call layout_stage,trk_partition,partition,floorplan,floorplan,$(PART_BUILD)/synth.v,scripts/scan_swap.tcl))
$(eval $(call layout_stage,trk_partition,partition,pdn,pdn,$(PART_BUILD)/floorplan.odb,))
$(eval $(call layout_stage,trk_partition,partition,placed,place,$(PART_BUILD)/pdn.odb,scripts/scan_stitch.tcl))
$(eval $(call layout_stage,trk_partition,partition,cts,clock,$(PART_BUILD)/placed.odb,))
$(eval $(call layout_stage,trk_partition,partition,routed,route,$(PART_BUILD)/cts.odb,))
$(eval $(call layout_stage,trk_partition,partition,eco,eco,$(PART_BUILD)/routed.odb,$(PART_BUILD)/routed_fill.txt flow/lib/eco.tcl))
$(eval $(call layout_stage,trk_partition,partition,final,finish,$(PART_BUILD)/eco.odb,))

# Fill of the routed layout for the ECO stage's extraction
# The routed DEF is streamed and filled as the finished one is, and the
# partition's own fill is written as rectangles.
$(PART_BUILD)/routed_fill.txt: $(PART_BUILD)/routed.odb flow/lib/merge_gds.py flow/$(PART)/fill.py \
  scripts/fill_rc/fill_shapes.py $(PART_GDS)
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(PART_BUILD)/routed.def $(addprefix --lef ,$(KIT_LEFS)) \
	  $(addprefix --gds ,$(PART_GDS)) --map $(PLATFORM)/sg13g2.map --top $(PART) --out $(PART_BUILD)/routed_merged.gds \
	  2>&1 | tee $(PART_BUILD)/logs/routed_gds.log
	$(PYTHON_EXE) flow/$(PART)/fill.py --gds $(PART_BUILD)/routed_merged.gds --def $(PART_BUILD)/routed.def \
	  --out $(PART_BUILD)/routed_filled.gds --processes $(THREADS) 2>&1 | tee $(PART_BUILD)/logs/routed_fill.log
	$(PYTHON_EXE) scripts/fill_rc/fill_shapes.py --gds $(PART_BUILD)/routed_filled.gds --def $(PART_BUILD)/routed.def \
	  --partition $(PART) --alone $(addprefix --layer ,$(FILL_RC_PART_METALS)) --out $@ \
	  2>&1 | tee -a $(PART_BUILD)/logs/routed_fill.log

# Deliberate fault in the ECO stage's count of limit violations
# The stage runs on a copy of the routed block with a slew limit of 1 ps
# planted after its last round, and its count must stop it.
PART_ECO_FAULT := $(PART_BUILD)/eco_fault
partition-eco-limit-fault: $(PART_BUILD)/routed.odb $(PART_BUILD)/routed_fill.txt
	@mkdir -p $(PART_ECO_FAULT)/reports $(PART_ECO_FAULT)/logs
	cp $(PART_BUILD)/routed.odb $(PART_BUILD)/routed_fill.txt $(PART_ECO_FAULT)/
	$(call expect_failure,partition-eco-limit-fault,BLOCK_BUILD=$(PART_ECO_FAULT) FLOW_HOOKS=$(PNR_HOOKS) THREADS=$(THREADS) \
	  ECO_LIMIT_FAULT=1 $(PNR_RUN) flow/$(PART)/eco.tcl,$(PART_ECO_FAULT)/check.log,eco: 0 router markers.* [1-9][0-9]* limit violations remain)
.PHONY: partition-eco-limit-fault

# Trial C1: each level's ECO stage on a copy of its routed database, with
# every clock wire that the router moves put back afterwards. The stage
# must stop on the router's markers, and the trial names them.
CLOCK_TRIAL := $(BUILD)/clock_trial
clock-hold-trial:
	@mkdir -p $(CLOCK_TRIAL)/$(PART)/reports $(CLOCK_TRIAL)/$(PART)/logs $(CLOCK_TRIAL)/$(TOP)/reports $(CLOCK_TRIAL)/$(TOP)/logs
	cp $(PART_BUILD)/routed.odb $(PART_BUILD)/routed_fill.txt $(CLOCK_TRIAL)/$(PART)/
	cp $(TOP_BUILD)/route.odb $(TOP_BUILD)/route_fill.txt $(CLOCK_TRIAL)/$(TOP)/
	BLOCK_BUILD=$(CLOCK_TRIAL)/$(PART) THREADS=$(THREADS) TRIAL_LEVEL=$(PART) \
	  $(PNR_RUN) scripts/analysis/clock_hold_trial.tcl 2>&1 | tee $(CLOCK_TRIAL)/$(PART)/trial.log
	BLOCK_BUILD=$(CLOCK_TRIAL)/$(TOP) THREADS=$(THREADS) TRIAL_LEVEL=$(TOP) PART_ABSTRACT=$(PART_ABSTRACT) \
	  $(PNR_RUN) scripts/analysis/clock_hold_trial.tcl 2>&1 | tee $(CLOCK_TRIAL)/$(TOP)/trial.log
.PHONY: clock-hold-trial

# The routed and filled database
partition-route: $(PART_BUILD)/final.odb
.PHONY: partition-route

# Layout stream
# The routed DEF is streamed with the kit's own cell and SRAM layouts, and
# the metals up to TopMetal1 are then filled inside the outline, where the
# abstract's obstructions keep the top's wires out. The top's windows over
# the partitions reach the kit's minimum density only with this fill.
$(PART_BUILD)/merged.gds: $(PART_BUILD)/final.odb flow/lib/merge_gds.py $(PART_GDS)
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(PART_BUILD)/final.def $(addprefix --lef ,$(KIT_LEFS)) \
	  $(addprefix --gds ,$(PART_GDS)) --map $(PLATFORM)/sg13g2.map --top $(PART) --out $@ \
	  2>&1 | tee $(PART_BUILD)/logs/gds.log

$(PART_BUILD)/final.gds: $(PART_BUILD)/merged.gds flow/$(PART)/fill.py
	$(PYTHON_EXE) flow/$(PART)/fill.py --gds $< --def $(PART_BUILD)/final.def --out $@ --processes $(THREADS) \
	  2>&1 | tee $(PART_BUILD)/logs/gds_fill.log

partition-gds: $(PART_BUILD)/final.gds
.PHONY: partition-gds

# Abstract for the top
# Each corner's timing view is written in a session of its own, because a
# session with several corners gives every view the slow clock-to-output.
$(PART_BUILD)/abstract.sha: $(PART_BUILD)/final.odb $(trk_partition_FLOW) flow/$(PART)/abstract.tcl FORCE
	$(call stamp_inputs,$(trk_partition_ENV))

$(PART_BUILD)/abstract/$(PART).lef: $(PART_BUILD)/abstract.sha
	@mkdir -p $(PART_BUILD)/abstract
	for corner in slow typ fast; do \
	  $(trk_partition_ENV) VIEW_CORNER=$$corner $(PNR_RUN) flow/$(PART)/abstract.tcl 2>&1 | tee $(PART_BUILD)/logs/abstract_$$corner.log; \
	done

partition-abstract: $(PART_BUILD)/abstract/$(PART).lef
.PHONY: partition-abstract

# Pictures
$(PART_BUILD)/%.png: $(PART_BUILD)/%.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen BLOCK_BUILD=$(PART_BUILD) IMAGE_STAGE=$* LEF_FILES="$(KIT_LEFS)" \
	  openroad -exit -no_splash flow/lib/image.tcl 2>&1 | tee $(PART_BUILD)/logs/image_$*.log

# Early sign-off on the placed layout
partition-early: $(PART_BUILD)/placed.odb
	signoff run -j $(THREADS) signoff/$(PART).toml --early $(PART_BUILD)/placed.def

# Floorplan and scan targets of the newest layout stage
partition-check-floorplan: $(PART_BUILD)/placed.odb
	stage=$$(ls -t $(addprefix $(PART_BUILD)/,$(addsuffix .def,placed cts routed final)) 2>/dev/null | head -1); \
	echo "checking $$stage"; \
	openroad -python -exit scripts/check_floorplan.py -- $(PART) $$stage $(KIT_LEFS)

# Netlist of a layout stage
$(PART_BUILD)/%.v: $(PART_BUILD)/%.odb flow/lib/write_netlist.tcl
	$(trk_partition_ENV) NETLIST_STAGE=$* $(PNR_RUN) flow/lib/write_netlist.tcl 2>&1 | tee $(PART_BUILD)/logs/netlist_$*.log

# Equivalence of the final netlist, scan included, with the RTL
# Scan enable is held low, and the scan outputs, which the RTL ties low, are
# left out of the comparison.
partition-equiv: $(PART_BUILD)/final.v $(PART_BUILD)/synth.v
	$(EQUIV_RUN) --top $(PART) --folder $(PART_BUILD)/equiv --netlist $< --stages $(PART_BUILD)/synth/stages \
	  $(addprefix --lib ,$(PART_SYNTH_LIBS)) --clock clk_core --constant scan_en=0 --remove-port scan_out \
	  $(PART_RTL) 2>&1 | tee $(PART_BUILD)/logs/equiv.log

# Sign-off timing of the routed block
partition-signoff-timing: $(PART_BUILD)/final.gds
	signoff run -j $(THREADS) signoff/$(PART).toml --only slack,electrical,clocks,sdc --out $(BUILD)/signoff-part-timing

# Sign-off checks of a routed flow
# Timing, constraints, macros, grid, routing and antennas, as continuous
# integration runs them on each landing. DRC, LVS and the function checks on
# netlists are left to the whole run.
FLOW_CHECKS := slack,electrical,clocks,sdc,constrained,exceptions,placement,macros,grid,routing,antenna
partition-signoff-flow: $(PART_BUILD)/final.gds
	signoff run -j $(THREADS) signoff/$(PART).toml --only $(FLOW_CHECKS) --out $(BUILD)/signoff-part-flow

partition-images: $(PART_BUILD)/pdn.png $(PART_BUILD)/placed.png $(PART_BUILD)/final.png
partition-final: $(PART_BUILD)/final.gds partition-abstract partition-images
partition: partition-final
partition-clean:
	rm -rf $(PART_BUILD)
.PHONY: partition-early partition-check-floorplan partition-equiv partition-signoff-timing partition-signoff-flow partition-images \
  partition-final partition partition-clean

# Chip top and the project's own checks
-include flow/tiller_trk.mk
-include flow/checks.mk
-include flow/power.mk
-include flow/flat.mk
-include flow/handoff.mk
-include flow/bist.mk
-include flow/fill_rc.mk
-include flow/grid_checks.mk
-include flow/wrap.mk

.PHONY: help versions
help:
	@echo "Channel partition: make partition-synth, partition-floorplan, partition-pdn,"
	@echo "  partition-placed, partition-cts, partition-route, partition-gds,"
	@echo "  partition-abstract, partition-images, partition-early,"
	@echo "  partition-check-floorplan, partition-equiv, partition-signoff-timing,"
	@echo "  or partition-final for the routed layout, stream, views and pictures"
	@echo "Chip top: make top, top-early, top-check-floorplan, top-equiv, top-signoff"
	@echo "Grid checks of the top: make top-check-straps, top-check-drawn and their faults"
	@echo "Hand-off: make handoff, power-reports, handoff-pad-arcs, fill-parasitics"
	@echo "Whole sign-off: make signoff, or make release with the release bars"
	@echo "Tool versions: make versions"

versions:
	@$(TOOL_VERSIONS)

# Project tests
# The reference model's self-tests, then the four-state reset check of the
# RTL and its deliberate fault. The testbench itself runs under sign-off.
test:
	python3 -m pytest -q model/test_model.py
	python3 tests/analysis/test_fill_paths.py
	$(MAKE) xcheck xcheck-fault

.PHONY: test

# Layout pictures for the documents, scaled from each level's final picture
doc/img/%.png: $(BUILD)/%/final.png
	@mkdir -p $(@D)
	convert $< -resize 640x640 $@

# The grid at the top of the vertical arm, drawn from the stream without
# fill
GRID_PICTURE_BOX ?= 1980 3014 2300 3154
doc/img/grid_north.png: $(TOP_BUILD)/final.gds scripts/grid_picture.py
	$(PYTHON_EXE) scripts/grid_picture.py --gds $(TOP_BUILD)/merged.gds --box $(GRID_PICTURE_BOX) --out $@

doc-images: doc/img/trk_partition.png doc/img/tiller_trk.png doc/img/grid_north.png

.PHONY: doc-images

# Whole sign-off
# Release 2.2 is an ECO on the layouts of release 2.1. Both 2.1 levels are
# rebuilt from the RTL to GDS, each with its ECO stage, and held to the
# signed-off runs P12 and T11 by the SHA-256 of their final DEF files, so
# that they need no second sign-off. The wrap ECO stages then edit them,
# the drop runs' feed points are held to the top's layout, the sign-off
# command judges both ECO levels, and the project's own checks and their
# deliberate faults follow on the ECO layouts (make wrap-NAME runs the 2.1
# check NAME on them). The power split and the hand-off come last, built
# from the ECO databases.
# Every step runs, and the summary names those that failed.
# Only SIGNOFF PASS passes here, since an open item still leaves the level
# unsigned.
# The sign-off command's verdicts do not depend on how many jobs it runs,
# so SIGNOFF_JOBS may go above the THREADS that the layout is pinned to.
# The top's run reads the partition's, so the two run one after the other.
# make release runs the same steps with the release bars.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
signoff_whole = signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$(1).toml 2>&1 | tee $(BUILD)/logs/signoff_run_$(1).log; \
  tail -n 1 $(BUILD)/logs/signoff_run_$(1).log | grep -q '^SIGNOFF PASS'

partition-signoff: $(PART_BUILD)/final.gds partition-abstract
	@mkdir -p $(BUILD)/logs
	$(call signoff_whole,$(PART))

top-signoff: $(TOP_BUILD)/final.gds
	@mkdir -p $(BUILD)/logs
	$(call signoff_whole,$(TOP))

SIGNOFF_STEPS := test partition-final top wrap-start-check wrap-sources wrap-partition wrap-top wrap-feed-points-check \
  wrap-signoff \
  wrap-partition-check-floorplan top-check-floorplan wrap-top-check-fill wrap-top-check-drawn wrap-top-check-straps \
  wrap-epoch-partition wrap-epoch-top wrap-scan-shift-partition wrap-scan-shift-top wrap-chip-bist wrap-xcheck-netlist \
  wrap-armed-offsets wrap-armed-offsets-gates \
  wrap-flat-timing wrap-current-density-partition wrap-current-density-top wrap-partition-equiv wrap-top-equiv \
  wrap-fill-parasitics \
  wrap-start-check-fault wrap-partition-eco-fault wrap-epoch-fault wrap-scan-shift-fault wrap-scan-reset-fault floorplan-fault \
  wrap-flat-timing-fault wrap-top-check-fill-fault wrap-top-check-keepout-fault wrap-top-check-straps-fault \
  wrap-top-equiv-fault wrap-current-density-fault wrap-feed-points-fault wrap-chip-bist-fault wrap-fill-parasitics-fault \
  wrap-armed-offsets-fault \
  wrap-fill-parasitics-nofill-fault partition-eco-limit-fault \
  wrap-power-split wrap-handoff wrap-power-reports wrap-handoff-pad-arcs wrap-handoff-manifest-fault \
  wrap-handoff-netlist-fault wrap-handoff-abstract-fault wrap-handoff-pad-arcs-fault

signoff:
	@mkdir -p $(BUILD)/logs
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==> $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/logs/signoff_$$step.log 2>&1; then \
	    tail -n 1 $(BUILD)/logs/signoff_$$step.log; \
	  else \
	    tail -n 5 $(BUILD)/logs/signoff_$$step.log; failed="$$failed $$step"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# A release names its runs on the command line, for the hand-off manifests
release:
	@if [ "$(origin RUN_NAME)" != "command line" ]; then \
	  echo "release: name the release's runs on the command line, such as RUN_NAME=P12-T11"; exit 1; fi
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

.PHONY: partition-signoff top-signoff signoff release
