# ============================================================================
# simulate.mk : simulator of the project's own checks
# ============================================================================
SIM_TOOL     := poppy
SIM_THREADS  ?= 4
SIM_TIMEOUT  ?= 600

# Four-state run of a file list and a testbench top; the simulator exits
# non-zero on $error, $fatal or a failed assertion
simulate     = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 \
               --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Netlists run from X on zero-delay cell models
simulate_netlist = $(call simulate,$(1),$(2)) -nospecify

# Two-state build of a timed testbench from a file list, a top and a build
# folder, with Verilator's options; the program is the folder's bench
build_bench  = $(SIM_TOOL) verilate --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
               --timescale 1ns/1ps --top-module $(2) --Mdir $(3) -o bench -f $(1)
