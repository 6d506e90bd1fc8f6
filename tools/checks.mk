# Tools of the project's own checks, included by the Makefile. The scripts reach them
# through CHECK_PNR and CHECK_SIM.

CHECK_THREADS ?= 4

# Timing sessions: laypnr, which takes OpenROAD's commands and Tcl
CHECK_PNR = tools/pnr.sh

# Four-state simulation: Poppy, with the kit's cell models, in one thread
CHECK_SIM = tools/sim.sh

check_tools = CHECK_PNR=$(CHECK_PNR) CHECK_SIM=$(CHECK_SIM) PNR_THREADS=$(CHECK_THREADS)
