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
# then the grid, placement, the top's own scan chains, the clock trees,
# routing, the ECO stage and the finished database with its fill cells.
$(eval $(call layout_stage,tiller_trk,top,floorplan,floorplan,$(TOP_BUILD)/synth.v,scripts/scan_swap.tcl))
$(eval $(call layout_stage,tiller_trk,top,pdn,pdn,$(TOP_BUILD)/floorplan.odb,))
$(eval $(call layout_stage,tiller_trk,top,placed,place,$(TOP_BUILD)/pdn.odb,))
$(eval $(call layout_stage,tiller_trk,top,scan,scan,$(TOP_BUILD)/placed.odb,))
$(eval $(call layout_stage,tiller_trk,top,cts,clock,$(TOP_BUILD)/scan.odb,))
$(eval $(call layout_stage,tiller_trk,top,route,route,$(TOP_BUILD)/cts.odb,))
$(eval $(call layout_stage,tiller_trk,top,eco,eco,$(TOP_BUILD)/route.odb,$(TOP_BUILD)/route_fill.txt flow/lib/eco.tcl))
$(eval $(call layout_stage,tiller_trk,top,final,finish,$(TOP_BUILD)/eco.odb,))

# Pictures
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen BLOCK_BUILD=$(TOP_BUILD) IMAGE_STAGE=$* LEF_FILES="$(TOP_LEFS)" \
	  openroad -exit -no_splash flow/lib/image.tcl 2>&1 | tee $(TOP_BUILD)/logs/image_$*.log

# Early sign-off on the placed layout with the top's chains stitched
top-early: $(TOP_BUILD)/scan.odb
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(TOP_BUILD)/scan.def

# Floorplan and scan targets of the placed layout
top-check-floorplan: $(TOP_BUILD)/placed.odb
	openroad -python -exit scripts/check_floorplan.py -- $(TOP) $(TOP_BUILD)/placed.def $(TOP_LEFS)

# Netlist of the placed top, for the scan shift simulation
$(TOP_BUILD)/placed.v: $(TOP_BUILD)/placed.odb flow/lib/write_netlist.tcl
	$(tiller_trk_ENV) NETLIST_STAGE=placed $(PNR_RUN) flow/lib/write_netlist.tcl 2>&1 | tee $(TOP_BUILD)/logs/netlist_placed.log

# Finished database
# The finish stage writes the netlist and parasitics with the database, and
# the picture shows the cells, pads and partitions without signal wires.
top-final: $(TOP_BUILD)/final.png

# Chip layout
# The routed chip is streamed with the layouts of the cells, pads, bond pads
# and partitions (the SRAMs and the partition's own metal fill come inside
# its layout). The kit's seal ring goes round the die, and no-fill shapes
# then cover the keep-out on every filled layer. The fill is the project's
# own, in tiles with one process per metal layer, because the kit's fill
# script had not ended its Activ step after half an hour and 37 GB, nor its
# metal step after 25 minutes, on this die.
TOP_GDS_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
  $(PLATFORM)/gds/bondpad_70x70.gds $(PART_BUILD)/final.gds
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

# $(call top_stream,STAGE,PREFIX)
# The stream reader takes relative LEF paths from the DEF's folder, so every
# path is made absolute. The seal ring's script takes the die's height as
# its width.
define top_stream
$$(TOP_BUILD)/$(2)merged.gds: $$(TOP_BUILD)/$(1).odb flow/lib/merge_gds.py $$(TOP_LEFS) $$(TOP_GDS_LIBS)
	$$(PYTHON_EXE) flow/lib/merge_gds.py --def $$(TOP_BUILD)/$(1).def $$(addprefix --lef ,$$(abspath $$(TOP_LEFS))) \
	  $$(addprefix --gds ,$$(TOP_GDS_LIBS)) --map $$(PLATFORM)/sg13g2.map --top $$(TOP) --out $$@ \
	  2>&1 | tee $$(TOP_BUILD)/logs/$(2)gds_merge.log

$$(TOP_BUILD)/$(2)sealed.gds: $$(TOP_BUILD)/$(2)merged.gds
	read width height <<< "$$$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' $$(TOP_BUILD)/$(1).def)"; \
	$$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $$(KIT_SCRIPTS)/sealring.py \
	  -rd width=$$$$(echo "$$$$height / 1000" | bc -l) -rd height=$$$$(echo "$$$$width / 1000" | bc -l) \
	  -rd input=$$< -rd output=$$@ 2>&1 | tee $$(TOP_BUILD)/logs/$(2)gds_seal.log

$$(TOP_BUILD)/$(2)nofill.gds: $$(TOP_BUILD)/$(2)sealed.gds flow/tiller_trk/nofill.py
	$$(PYTHON_EXE) flow/tiller_trk/nofill.py --gds $$< --def $$(TOP_BUILD)/$(1).def --out $$@ \
	  2>&1 | tee $$(TOP_BUILD)/logs/$(2)gds_nofill.log

$$(TOP_BUILD)/$(2)filled.gds: $$(TOP_BUILD)/$(2)nofill.gds flow/tiller_trk/fill.py
	$$(PYTHON_EXE) flow/tiller_trk/fill.py --gds $$< --out $$@ --processes $$(THREADS) \
	  2>&1 | tee $$(TOP_BUILD)/logs/$(2)gds_fill.log
endef

$(eval $(call top_stream,final,))
$(eval $(call top_stream,route,route_))

# The finished layout is the filled stream once its fill passes the check.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/filled.gds scripts/check_fill.py
	$(PYTHON_EXE) scripts/check_fill.py --gds $< --def $(TOP_BUILD)/final.def | tee $(TOP_BUILD)/logs/check_fill.log
	cp $< $@

# Fill of the routed chip for the ECO stage's extraction
# Fill deeper inside a partition than the extraction looks from a top wire
# is left out, as in the fill parasitics check.
$(TOP_BUILD)/route_fill.txt: $(TOP_BUILD)/route_filled.gds scripts/fill_rc/fill_shapes.py
	$(PYTHON_EXE) scripts/fill_rc/fill_shapes.py --gds $< --def $(TOP_BUILD)/route.def --partition $(PART) \
	  --reach 20 $(addprefix --layer ,Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2) --out $@ \
	  2>&1 | tee $(TOP_BUILD)/logs/route_fill.log

top-gds: $(TOP_BUILD)/final.gds

# Fill in the keep-out
# The check must fail on a layout filled without the no-fill shapes.
top-check-fill: $(TOP_BUILD)/final.gds
	$(PYTHON_EXE) scripts/check_fill.py --gds $< --def $(TOP_BUILD)/final.def

$(TOP_BUILD)/fault/filled.gds: $(TOP_BUILD)/sealed.gds flow/tiller_trk/fill.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/tiller_trk/fill.py --gds $< --out $@ --processes $(THREADS) 2>&1 | tee $(TOP_BUILD)/fault/fill.log

top-check-fill-fault: $(TOP_BUILD)/fault/filled.gds
	$(call expect_failure,top-check-fill-fault,$(PYTHON_EXE) scripts/check_fill.py --gds $< --def $(TOP_BUILD)/final.def,$(TOP_BUILD)/fault/check_fill.log,FAIL +[A-Za-z0-9]+ +[1-9][0-9]* fill shapes in the keep-out)

# Sign-off timing of the routed top
top-signoff-timing: $(TOP_BUILD)/final.odb
	signoff run signoff/$(TOP).toml -j $(THREADS) --only slack,electrical,clocks,sdc,constrained,exceptions \
	  --out $(BUILD)/signoff-top-timing

top-signoff-flow: $(TOP_BUILD)/final.gds
	signoff run signoff/$(TOP).toml -j $(THREADS) --only $(FLOW_CHECKS) --out $(BUILD)/signoff-top-flow

top-images: $(TOP_BUILD)/pdn.png $(TOP_BUILD)/placed.png $(TOP_BUILD)/final.png
top: top-final top-gds top-images
top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/fault $(TOP_BUILD)/*.sha \
	  $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/*.png $(TOP_BUILD)/*.v $(TOP_BUILD)/*.spef \
	  $(TOP_BUILD)/*.gds
.PHONY: top-early top-check-floorplan top-final top-gds top-check-fill top-check-fill-fault \
  top-signoff-timing top-signoff-flow top-images top top-clean

# Equivalence of the final netlist with the RTL
# The partitions are compared at their pins through their timing view. Test
# mode and scan enable are held low, so the test muxes pass the functional
# outputs. The signal pads are read as buffers, so that these two constants
# reach the core through their pads.
TOP_EQUIV_OPTIONS = --top $(TOP) --stages $(TOP_BUILD)/synth/stages $(addprefix --lib ,$(TOP_SYNTH_LIBS)) \
  --clock clk_core --clock sample_clk --clock spi_sclk --constant scan_en=0 --constant test_mode=0 \
  --pad-cell sg13g2_IOPadIn:pad:p2c --pad-cell sg13g2_IOPadOut30mA:c2p:pad --drop-cell bondpad_70x70 \
  --tie-pin "scan_in=3'b000"

top-equiv: $(TOP_BUILD)/final.v $(TOP_BUILD)/synth.v
	$(EQUIV_RUN) $(TOP_EQUIV_OPTIONS) --folder $(TOP_BUILD)/equiv --netlist $< $(TOP_RTL) \
	  2>&1 | tee $(TOP_BUILD)/logs/equiv.log

# The check must fail on a final netlist with one gate of the register bus
# master changed.
TOP_EQUIV_FAULT := $(TOP_BUILD)/equiv_fault

top-equiv-fault: $(TOP_BUILD)/final.v $(TOP_BUILD)/synth.v tests/faults/equiv_changed_gate.py
	@mkdir -p $(TOP_EQUIV_FAULT)
	python3 tests/faults/equiv_changed_gate.py $< $(TOP_EQUIV_FAULT)/final.v
	$(call expect_failure,top-equiv-fault,$(EQUIV_RUN) $(TOP_EQUIV_OPTIONS) --folder $(TOP_EQUIV_FAULT)/check \
	  --netlist $(TOP_EQUIV_FAULT)/final.v $(TOP_RTL),$(TOP_EQUIV_FAULT)/equiv.log,equiv: $(TOP) differs at u_part_nw\.reg_wdata\[1\])
.PHONY: top-equiv top-equiv-fault
