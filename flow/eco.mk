# Chip top grid ECO, included by the Makefile

# The ECO starts from the top's finished database of the signed-off flow,
# which the layout stages above still build unchanged, and changes only
# grid metal on a copy of it.
ECO := $(TOP)_eco
ECO_BUILD ?= $(BUILD)/$(ECO)

# The make that streams the ECO's layout sees the ECO's folder as the top's
# and takes none of these rules.
ifneq ($(ECO_BUILD),$(TOP_BUILD))
tiller_trk_eco_ENV = BLOCK_BUILD=$(ECO_BUILD) FLOW_HOOKS=$(PNR_HOOKS) THREADS=$(THREADS) PART_ABSTRACT=$(PART_ABSTRACT)

$(ECO_BUILD)/start.odb: $(TOP_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/final.sha: $(ECO_BUILD)/start.odb $(tiller_trk_FLOW) flow/$(TOP)/eco.tcl FORCE
	$(call stamp_inputs,$(tiller_trk_eco_ENV))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.sha
	@mkdir -p $(ECO_BUILD)/logs
	$(tiller_trk_eco_ENV) $(PNR_RUN) flow/$(TOP)/eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco.log

# Stream, seal, fill and picture
# The top's own rules serve, run in a make pointed at the ECO's folder, with
# its database taken as it stands so that no layout stage is started there.
# This make decides when they are out of date, and clears the old files.
eco_top_make = $(MAKE) --no-print-directory -o $(ECO_BUILD)/final.odb TOP_BUILD=$(ECO_BUILD)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/lib/merge_gds.py flow/$(TOP)/nofill.py flow/$(TOP)/fill.py \
  scripts/check_fill.py $(TOP_LEFS) $(TOP_GDS_LIBS)
	rm -f $(addprefix $(ECO_BUILD)/,merged.gds sealed.gds nofill.gds final.gds)
	$(eco_top_make) $@

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.odb flow/lib/image.tcl
	rm -f $@
	$(eco_top_make) $@

top-eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png

# Sign-off of the ECO
eco-signoff: top-eco
	@mkdir -p $(BUILD)/logs
	$(call signoff_whole,$(ECO))

# Sign-off checks of the ECO's layout as continuous integration runs them,
# with the frozen check
eco-signoff-flow: top-eco
	signoff run -j $(THREADS) signoff/$(ECO).toml --only $(FLOW_CHECKS),frozen --out $(BUILD)/signoff-eco-flow

.PHONY: top-eco eco-signoff eco-signoff-flow

endif
