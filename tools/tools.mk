# SYNTHESIS
# LEVEL, OUT and RAMS in the environment, the RTL files as arguments
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# LEVEL in the environment, one Tcl script as argument
PNR = laypnr -exit -no_init -no_splash -threads 8

# laypnr's repair_timing also moves cells, start cells with dont_touch among
# them, which an ECO must leave where they stand.
ECO_REPAIR_OPTIONS = -skip_cell_moves

# SIMULATION
SIM = poppy sim --threads 4

# EQUIVALENCE
# LEVEL, RAMS, CLOCKS and at the top BLACKBOX in the environment, the netlist and the
# RTL files as arguments
EQUIV = tools/equiv.sh

# INSTALLED TOOLS
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	  $$tool --version 2>&1 | head -n 1; \
	done
