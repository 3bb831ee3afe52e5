# Simulator command lines of the project's own checks (scan shift, reset
# X-check); the check scripts take them from the environment

POPPY ?= poppy
SIM_THREADS ?= 4

# Four-state simulation, compiled and run at once; exit 1 on $error
SIM_RUN = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Netlists on the cells' functional models, without delays or timing checks
SIM_GATE_RUN = $(SIM_RUN) -nospecify

export SIM_RUN SIM_GATE_RUN

# The testbench compiled to a program, with Verilator's options, as sign-off
# runs it (checks/sim_bench.sh)
BENCH_BUILD_RUN = $(POPPY) verilate

export BENCH_BUILD_RUN

# Testbench runs from a random start: the design's flops and SRAM words take
# two-state values drawn from the seed put in place of SEED, and the bench
# stays in four states (checks/random_start.sh)
SIM_RANDOM_START = --two-state-module calambac_dict --two-state=random:SEED

export SIM_RANDOM_START
