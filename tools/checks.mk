# SIMULATION
CHECKS_SIM ?= poppy sim
CHECKS_SIM_TOP = --top
CHECKS_SIM_NETLIST = -nospecify

# TIMER
CHECKS_TIMER ?= laypnr -exit -no_splash -threads 3
