# Simulation of a case whose exit status the caller judges

# $(call simulate_case,FILELIST,TOP,PLUSARGS,LOG)
simulate_case = $(SIM) $(SIM_FLAGS) -f $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1
