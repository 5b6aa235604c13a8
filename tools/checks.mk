# CHECK SIMULATIONS
# Poppy runs four-state. Netlists run from X on the kit's cell models, whose
# timing checks are left off since the runs have no delays.
# Arguments: bench top, file list.
check_sim = $(SIM) --top $(1) -nospecify -f $(2)

# The same from random register values in the named module and all below it.
# Its assertions are dropped, because some of them judge the design before
# reset has acted.
# Arguments: bench top, file list, seed, module.
check_sim_random = $(SIM) --top $(1) -nospecify -f $(2) --two-state=random:$(3) --two-state-module $(4) --two-state-no-assert
