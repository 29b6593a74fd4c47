# Tool commands

THREADS := 4

# Synthesis: the script reads its settings from the environment
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Layout: a stage script runs in one session and exits
PNR := laypnr -threads $(THREADS) -no_splash -exit

# Simulation
SIM := poppy sim

# Equivalence: reference, job and check in one script
EQUIV := bash tools/equiv.sh
