# Chip top build, included by the Makefile

TOP := tiller_trk
TOP_BUILD ?= $(BUILD)/$(TOP)
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/$(TOP)_func.sdc
TOP_SHIFT_SDC := constraints/$(TOP)_shift.sdc

# Partition views
# The top reads the partition's placed abstract. PART_ABSTRACT may point to
# another folder that holds the same files, for a top run ahead of the
# partition's.
PART_ABSTRACT ?= $(PART_BUILD)/abstract
TOP_VIEWS := $(PART_ABSTRACT)/$(PART).lef $(PART_ABSTRACT)/$(PART)_slow.lib $(PART_ABSTRACT)/$(PART)_fast.lib
TOP_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef $(PART_ABSTRACT)/$(PART).lef
TOP_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(PLATFORM)/lib/sg13g2_stdcell_$(corner).lib) \
  $(foreach corner,slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C,$(PLATFORM)/lib/sg13g2_io_$(corner).lib)

tiller_trk_BUILD = $(TOP_BUILD)
tiller_trk_FLOW := flow/lib/flow.tcl flow/$(TOP)/setup.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) \
  $(TOP_LEFS) $(TOP_LIBS) $(TOP_VIEWS)
tiller_trk_ENV = BLOCK_BUILD=$(TOP_BUILD) FLOW_HOOKS=$(PNR_HOOKS) THREADS=$(THREADS) PART_ABSTRACT=$(PART_ABSTRACT)

# Synthesis
# The slow corner only, the partition's view last. The units of the spine
# stay whole modules, because the floorplan gives each one a placement
# region by its instance path.
TOP_SYNTH_SCRIPT := tools/synth_top.tcl
TOP_SYNTH_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PART_ABSTRACT)/$(PART)_slow.lib
TOP_SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sdf*
TOP_SYNTH_UNITS := trk_sample_capture trk_async_fifo trk_frontend trk_mixer trk_beamformer \
  trk_timebase trk_spi_slave trk_reg_master trk_top_regs trk_arm_replica
TOP_SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_DIR=$(TOP_BUILD)/synth THREADS=$(THREADS) \
  SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
  SYNTH_KEEP_MODULES="$(TOP_SYNTH_UNITS)" \
  TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef SYNTH_RTL="$(TOP_RTL)" \
  SYNTH_SDC=$(TOP_SDC) SIGNOFF_HOME=$(SIGNOFF_HOME)

$(TOP_BUILD)/synth.sha: $(TOP_RTL) $(TOP_SYNTH_SCRIPT) $(TOP_SDC) $(TOP_SYNTH_LIBS) tools/tools.mk \
  scripts/count_cells.py FORCE
	$(call stamp_inputs,$(TOP_SYNTH_ENV))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sha
	@mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_SYNTH_ENV) $(SYNTH) $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(TOP_BUILD)/logs/synth.log
	cp $(TOP_BUILD)/synth/synth.v $@
	scripts/count_cells.py $@ $(addprefix --liberty ,$(TOP_SYNTH_LIBS)) | tee $(TOP_BUILD)/reports/cells.rpt

top-synth: $(TOP_BUILD)/synth.v
.PHONY: top-synth

# Layout stages
# Floorplan with the pad ring, partitions, keep-out, scan swap and regions,
# then the grid and placement. The clock tree and routing follow placed.odb.
$(eval $(call layout_stage,tiller_trk,top,floorplan,floorplan,$(TOP_BUILD)/synth.v,scripts/scan_swap.tcl))
$(eval $(call layout_stage,tiller_trk,top,pdn,pdn,$(TOP_BUILD)/floorplan.odb,))
$(eval $(call layout_stage,tiller_trk,top,placed,place,$(TOP_BUILD)/pdn.odb,))

# Pictures
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen BLOCK_BUILD=$(TOP_BUILD) IMAGE_STAGE=$* LEF_FILES="$(TOP_LEFS)" \
	  openroad -exit -no_splash flow/lib/image.tcl 2>&1 | tee $(TOP_BUILD)/logs/image_$*.log

# Early sign-off on the placed layout
top-early: $(TOP_BUILD)/placed.odb
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/placed.def

# Floorplan and scan targets of the placed layout
top-check-floorplan: $(TOP_BUILD)/placed.odb
	openroad -python -exit scripts/check_floorplan.py -- $(TOP) $(TOP_BUILD)/placed.def $(TOP_LEFS)

# Netlist of the placed top, for the scan shift simulation
$(TOP_BUILD)/placed.v: $(TOP_BUILD)/placed.odb flow/lib/write_netlist.tcl
	$(tiller_trk_ENV) NETLIST_STAGE=placed $(PNR_RUN) flow/lib/write_netlist.tcl 2>&1 | tee $(TOP_BUILD)/logs/netlist_placed.log

top-images: $(TOP_BUILD)/pdn.png $(TOP_BUILD)/placed.png
top: top-placed top-images
top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/*.sha \
	  $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/*.png $(TOP_BUILD)/*.v
.PHONY: top-early top-check-floorplan top-images top top-clean
