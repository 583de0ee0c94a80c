# Tool commands and options, included by the Makefile at the root

# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(PIN) $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)

# place and route
PNR = laypnr
PNR_RUN = PNR_HOOKS=tools/pnr_hooks.tcl $(PIN) $(PNR) -no_init -no_splash -exit -threads $(THREADS)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -1)

# what a stage's stamp holds of the command: the tool, its version and the
# thread count, which can change a result, but not the CPU list
SYNTH_ID = $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_VERSION)
PNR_ID = $(PNR) -threads $(THREADS) $(PNR_VERSION)

# simulation and equivalence
SIM = poppy
EQUIV = eqcheck
