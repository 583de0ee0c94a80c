# Simulator command lines of the project's own checks, included by checks.mk

SIM_SEED ?= 1
SIM_CHECK = $(PIN) $(SIM) sim --threads $(THREADS) --seed $(SIM_SEED)

# Netlists run from X with the kit's cell models and their timing off.
SCAN_SHIFT_RUN = $(SIM_CHECK) -nospecify --top scan_shift_tb -f
RESET_X_RUN = $(SIM_CHECK) --top reset_x_tb -f
