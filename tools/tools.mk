# Tool commands of the flow. Everything that names a tool stays in this folder.

# Synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTH = gatesyn tools/synth.tcl
# Reference of the RTL for the equivalence proof, with the scan outputs taken off
SYNTH_REFERENCE = gatesyn ref --threads $(THREADS) --remove-port scan_out

# Place and route; a script gets OpenROAD's commands and exits at its end
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Equivalence
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
EQUIV = eqcheck
EQUIV_JOB = tools/eqcheck_job.yaml

# Simulation
SIM_VERSION := $(shell poppy --version 2>/dev/null | head -1)
SIM = poppy sim

TOOL_VERSIONS = $(SYNTH_VERSION) $(PNR_VERSION) $(EQUIV_VERSION) $(SIM_VERSION)
