# Simulator command lines of the project's checks

# $(call CHECK_SIM,BENCH,FILE_LIST)
# Four states, cell models without their timing, and the kit's functional
# SRAM and cell views.
CHECK_SIM = $(SIM_RUN) -nospecify +define+FUNCTIONAL --seed 1 --threads 1 --build-threads $(THREADS) --top $(1) -f $(2)
