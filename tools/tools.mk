# Tool command lines for the flow (see tools/README.rst)

THREADS := 4

# Synthesis
# tools/synth.tcl takes its settings from the SYNTH_* variables of the stage.
SYNTH := gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Floorplan, placement and views
# The router runs the OpenROAD Tcl scripts of flow/ as they stand.
PNR := laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr -version 2>/dev/null)

# Simulation
# tools/simulate.sh runs a file list in four states: simulate.sh FILELIST TOP.
SIM := tools/simulate.sh

# Equivalence
# tools/equiv.sh takes its settings from the EQUIV_* variables of
# flow/equiv.mk. A level of about 40,000 cells takes under a minute, so the
# budget leaves room without holding CI for long.
EQUIV := tools/equiv.sh
EQUIV_WALL_S := 600
