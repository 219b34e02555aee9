# Simulator command lines of the project's checks

# $(call CHECK_SIM,BENCH,FILE_LIST)
# Four states, cell models without their timing, and the kit's functional
# SRAM and cell views.
CHECK_SIM = $(SIM_RUN) -nospecify +define+FUNCTIONAL --seed 1 --threads 1 --build-threads $(THREADS) --top $(1) -f $(2)

# $(call CHIP_SIM,BENCH,FILE_LIST)
# The same for the chip bench on every level's netlist. Three threads take
# the BIST run from 75 s to 69 s.
CHIP_SIM = $(SIM_RUN) -nospecify +define+FUNCTIONAL --seed 1 --threads 3 --build-threads $(THREADS) --top $(1) -f $(2)

# $(call CHIP_SIM_MONITOR,BENCH,FILE_LIST,MONITOR)
# The chip bench with a monitor module elaborated beside it as a second top
CHIP_SIM_MONITOR = $(call CHIP_SIM,$(1),$(2)) --top $(3)
