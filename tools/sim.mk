# Command lines of the simulator (poppy) for the checks beside sign-off

SIM_THREADS ?= 2
SIM_SECONDS ?= 900

# four-state run of a netlist on the cell models, without timing
# $(1) log, $(2) testbench top, $(3) sources
simulate_netlist = timeout $(SIM_SECONDS) poppy sim -nospecify --threads $(SIM_THREADS) \
    --build-threads $(SIM_THREADS) --timescale 1ns/1ps --top $(2) $(3) > $(1) 2>&1

# four-state run of RTL
# $(1) log, $(2) testbench top, $(3) sources
simulate_rtl = timeout $(SIM_SECONDS) poppy sim --threads $(SIM_THREADS) \
    --build-threads $(SIM_THREADS) --timescale 1ns/1ps --top $(2) $(3) > $(1) 2>&1
