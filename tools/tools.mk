# Tools of the flow and their command lines

# Synthesis: $(SYNTH_CMD) OUT SDC SOURCES..
SYNTH_CMD = gatesyn tools/synth.tcl

# Place and route: OpenROAD's flow scripts and Tcl, run by laypnr
PNR_EXE := $(shell command -v laypnr)
PNR_CMD = $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE)
PNR_TCL = $(PNR_EXE) -no_init -no_splash -exit
# The router's own bound on clock skew, without which its tree builder spends skew on
# timing; the clock tree's settings add it to their arguments
PNR_CTS_ARGS = -max_skew 50

# Simulation, four-state, and its Verilator front end
SIM_CMD = poppy sim
SIM_THREAD_ARGS = --threads 4 --build-threads 4
SIM_VERILATE_CMD = poppy verilate

# Equivalence of a netlist with the RTL: $(EQUIV_CMD) --netlist N --hints DIR --work DIR SOURCES..
EQUIV_CMD = python3 tools/eqcheck.py
