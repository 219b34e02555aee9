# Release 2.2: integrator wrap flag and chip revision, as an ECO on the
# routed databases of release 2.1, included by the Makefile

# Patched sources
# The RTL, bench and test inputs of release 2.1 are copied and patched under
# the build folder, so that the committed 2.1 files stay as they are.
WRAP_SRC := $(BUILD)/wrap
WRAP_PATCHES := eco/wrap_rtl.patch $(wildcard eco/wrap_bench.patch)
WRAP_BASE := $(sort $(wildcard rtl/*/*.sv tb/* tests/cases/*))

$(WRAP_SRC)/sources.sha: $(WRAP_BASE) $(WRAP_PATCHES) FORCE
	$(call stamp_inputs,$(WRAP_PATCHES))

$(WRAP_SRC)/applied: $(WRAP_SRC)/sources.sha
	rm -rf $(WRAP_SRC)/rtl $(WRAP_SRC)/tb $(WRAP_SRC)/tests
	mkdir -p $(WRAP_SRC)/tests
	cp -r rtl tb $(WRAP_SRC)/
	cp -r tests/cases $(WRAP_SRC)/tests/
	for patch in $(WRAP_PATCHES); do \
	  echo "applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(WRAP_SRC) < $$patch || exit 1; \
	done
	touch $@

wrap-sources: $(WRAP_SRC)/applied
.PHONY: wrap-sources

# Builds of the two levels
# Each level's rules are the 2.1 rules, run by make again with the build
# folders and sources of release 2.2. The ECO stage stands in for the layout
# stages up to the ECO, so make is told not to remake its database.
WRAP_PART_BUILD := $(BUILD)/trk_partition_wrap
WRAP_TOP_BUILD := $(BUILD)/tiller_trk_wrap
WRAP_MAKE = $(MAKE) --no-print-directory PART_BUILD=$(WRAP_PART_BUILD) TOP_BUILD=$(WRAP_TOP_BUILD) \
  PART_RTL="$(addprefix $(WRAP_SRC)/,$(PART_RTL))" TOP_RTL="$(addprefix $(WRAP_SRC)/,$(TOP_RTL))" \
  -o $(WRAP_PART_BUILD)/eco.odb -o $(WRAP_TOP_BUILD)/eco.odb

wrap-partition-synth: $(WRAP_SRC)/applied
	$(WRAP_MAKE) $(WRAP_PART_BUILD)/synth.v

wrap-top-synth: $(WRAP_SRC)/applied
	$(WRAP_MAKE) $(WRAP_TOP_BUILD)/synth.v

.PHONY: wrap-partition-synth wrap-top-synth

# Partition ECO stage
# The stage edits the finished 2.1 partition and writes the ECO build's
# eco.odb, from which the finish stage, stream, views and netlist are made
# by the 2.1 rules.
WRAP_PART_ENV = BLOCK_BUILD=$(WRAP_PART_BUILD) ECO_START=$(PART_BUILD) FLOW_HOOKS=$(PNR_HOOKS) THREADS=$(THREADS)

$(WRAP_PART_BUILD)/eco.sha: $(PART_BUILD)/final.odb $(PART_BUILD)/final.spef $(trk_partition_FLOW) \
  flow/$(PART)/wrap_eco.tcl flow/lib/eco.tcl flow/lib/wrap.tcl FORCE
	$(call stamp_inputs,$(WRAP_PART_ENV))

$(WRAP_PART_BUILD)/eco.odb: $(WRAP_PART_BUILD)/eco.sha
	@mkdir -p $(WRAP_PART_BUILD)/logs
	$(WRAP_PART_ENV) $(PNR_RUN) flow/$(PART)/wrap_eco.tcl 2>&1 | tee $(WRAP_PART_BUILD)/logs/wrap_eco.log

wrap-partition-eco: $(WRAP_PART_BUILD)/eco.odb
.PHONY: wrap-partition-eco

# Finished partition, stream, views and netlist
wrap-partition: $(WRAP_PART_BUILD)/eco.odb
	$(WRAP_MAKE) $(WRAP_PART_BUILD)/final.gds partition-abstract $(WRAP_PART_BUILD)/final.v $(WRAP_PART_BUILD)/final.png

.PHONY: wrap-partition

# Top ECO stage
# The stage edits the finished 2.1 top with the views of the ECO partition,
# and the 2.1 rules make the finished top, its stream and netlist from it.
WRAP_TOP_ENV = BLOCK_BUILD=$(WRAP_TOP_BUILD) ECO_START=$(TOP_BUILD) PART_ABSTRACT=$(WRAP_PART_BUILD)/abstract \
  FLOW_HOOKS=$(PNR_HOOKS) THREADS=$(THREADS)

$(WRAP_TOP_BUILD)/eco.sha: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(WRAP_PART_BUILD)/abstract/$(PART).lef \
  $(tiller_trk_FLOW) flow/$(TOP)/wrap_eco.tcl flow/lib/eco.tcl flow/lib/wrap.tcl FORCE
	$(call stamp_inputs,$(WRAP_TOP_ENV))

$(WRAP_TOP_BUILD)/eco.odb: $(WRAP_TOP_BUILD)/eco.sha
	@mkdir -p $(WRAP_TOP_BUILD)/logs
	$(WRAP_TOP_ENV) $(PNR_RUN) flow/$(TOP)/wrap_eco.tcl 2>&1 | tee $(WRAP_TOP_BUILD)/logs/wrap_eco.log

wrap-top-eco: $(WRAP_TOP_BUILD)/eco.odb
wrap-top: $(WRAP_TOP_BUILD)/eco.odb
	$(WRAP_MAKE) $(WRAP_TOP_BUILD)/final.gds $(WRAP_TOP_BUILD)/final.png

.PHONY: wrap-top-eco wrap-top
