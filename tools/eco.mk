# ECO command lines, included by eco/eco.mk

# Equivalence of an ECO netlist with its patched RTL, scan held off. The
# level's clocks and black boxes follow on the command line.
ECO_EQUIV = $(PIN) python3 tools/equiv.py --threads $(THREADS) --blackbox fakeregfile_128x64 \
  $(addprefix --lib ,$(EQUIV_LIBS))
