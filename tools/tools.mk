# Team tools

# Every run uses the same number of threads, so results repeat exactly.
THREADS ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
PNR_HOOKS := tools/hooks

# Simulation
SIM := poppy
SIM_RUN = $(SIM) sim

# Equivalence
# tools/equiv.py writes the reference and the job, and runs the checker.
EQCHECK := eqcheck
EQUIV_RUN = tools/equiv.py --threads $(THREADS)

# Versions for the run records
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQCHECK) --version
