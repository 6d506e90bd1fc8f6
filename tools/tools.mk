# Tools of each step, included by the Makefile. The flow itself names only these variables.

THREADS ?= 8

# Synthesis: gatesyn with the script beside this file
SYNTH = gatesyn tools/synth.tcl

# Place and route: laypnr, which takes OpenROAD's commands and Tcl, with its own options from the hooks
PNR = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit

# Equivalence of a netlist with the RTL: eqcheck, by the script beside this file
EQUIV = tools/equiv.sh
