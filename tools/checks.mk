# command lines of the project's own sign-off checks, included by checks/signoff_checks.mk

# a testbench of a check: file list $(1), top modules $(2), options and plusargs $(3), log $(4)
# POPPY_OFF=link keeps the simulator clear of its known fault 1357 (tools/README.rst, Simulation)
simulate_check = POPPY_OFF=link $(SIMULATOR) sim -f $(1) --timescale 1ns/1ps $(addprefix --top ,$(2)) --threads 1 --build-threads 2 $(3) > $(4) 2>&1

# kit cell models without their specify blocks, whose delays are all zero
netlist_models = -nospecify

# flops that no reset has reached start at 0
zero_start = --x-initial 0

# the instance $(2) and everything below it starts from random two-state values, seed $(1)
random_start = --two-state=random:$(1) --two-state-scope $(2) --two-state-fast

# a check script on the layout, with its log in $(2)
layout_check = $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# a preprocessor macro $(1) defined for a simulation
define_macro = -D $(1)
