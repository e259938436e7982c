# Gate-level simulator

SIM_EXE := /usr/local/bin/poppy
SIM_THREADS ?= 4

# One command compiles and runs a file list, and the scripts fill in {files}
# and {top}. The cell models' specify blocks are left out, so a netlist runs
# with zero delays and no timing checks, from X.
GATESIM := $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS) -f {files} --top {top}
