# Tool commands

# Every tool runs on eight threads, so that runs repeat exactly
THREADS := 8

# Synthesis, by the project's script: $(SYNTH) TOP OUT_DIR
SYNTH = gatesyn tools/synth.tcl

# Place and route: $(PNR) SCRIPT
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Equivalence of a layout netlist with the RTL
EQUIV = bash tools/equivalence.sh

# Four-state simulation
SIM = poppy sim
