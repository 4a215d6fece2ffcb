# How the flow calls its tools

THREADS ?= 8

# synthesis: one run of the script, the level's files and settings in the environment
SYNTHESIS = gatesyn tools/synth.tcl

# layout: one session a stage script, with the tool's own settings in a hook
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(THREADS) -no_splash -exit

# versions, mixed into every stage's stamp
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1)

# simulation: the four-state simulator, compiling and running in one call
SIMULATION = poppy sim

# simulation from random register values in every instance of a module: $(call random_start,SEED,MODULE)
random_start = --two-state=random:$(1) --two-state-module $(2)
SIMULATION_THREADS = --threads $(THREADS) --build-threads $(THREADS)
