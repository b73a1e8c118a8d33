# ==========================================================================
# own.mk : simulator command lines of the project's own checks
# ==========================================================================
# Netlists run without their specify blocks, from unknown state.
# $(call netlist_simulate,files,top)
netlist_simulate = $(SIMULATOR) sim -nospecify --threads 4 --build-threads 4 --seed 1 --top $(2) $(1)

# $(call rtl_simulate,files,top)
rtl_simulate = $(SIMULATOR) sim --threads 4 --build-threads 4 --seed 1 --top $(2) $(1)
