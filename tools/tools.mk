# synthesis, place and route, simulation, equivalence
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# versions go into the stage stamps, so a new tool redoes its stages
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1 | head -n 1)
PNR_VERSION := $(shell $(PNR) --version 2>&1 | head -n 1)
SIM_VERSION := $(shell $(SIM) --version 2>&1 | head -n 1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>&1 | head -n 1)

# synthesis of one level, from DESIGN, OUT_DIR, RTL_FILES, SDC, BLACKBOX,
# KIT_DIR and THREADS in the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
# synthesis for an ECO, with the release's choices (LIKE_CHOICES,
# LIKE_NETLIST) or writing them (WRITE_CHOICES)
ECO_SYNTH_SCRIPT := tools/synth_eco.tcl
ECO_SYNTH_RUN = $(SYNTH) $(ECO_SYNTH_SCRIPT)
# an ECO's difference onto the spare cells' kinds, from KIT_DIR, DIFFERENCE,
# SPARE_CELLS and OUT
SPARE_SYNTH_SCRIPT := tools/synth_spares.tcl
SPARE_SYNTH_RUN = $(SYNTH) $(SPARE_SYNTH_SCRIPT)
# the line of its log with cells, registers and the estimated slack
SYNTH_SUMMARY = grep -h '\[FLOW-040\]'

# a layout script; add -log FILE and the script
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# layout hooks that use the router's own commands
PNR_HOOKS := $(wildcard $(CURDIR)/tools/hooks)

# the testbench runs of a design description
SIM_RUN = python3 tools/bench.py --sim $(SIM) --threads $(THREADS)

# a netlist against the RTL
EQUIV_RUN = python3 tools/equiv.py --synth $(SYNTH) --equiv $(EQUIV) --threads $(THREADS)

tool-versions:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	  echo "$$($$tool --version 2>&1 | head -n 1)"; \
	done
.PHONY: tool-versions
