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

# Reader warnings of a constraint that matches nothing
PNR_UNMATCHED := STA-0363|STA-0473|STA-0350

# Check that every tool is on the path
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool > /dev/null || { echo "tools: missing $$tool"; exit 1; }; \
	done
	@echo "tools: gatesyn, laypnr, poppy and eqcheck found"
