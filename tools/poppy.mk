# FOUR-STATE SIMULATION
# poppy compiles and runs at once, in four states, and exits 1 on $error or
# $fatal. $(call four_state_sim,FILE_LIST,TOP,LOG)
SIMULATOR ?= poppy
four_state_sim = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1
