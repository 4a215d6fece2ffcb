# How the flow calls its tools

THREADS ?= 8

# synthesis: one run of the script, the level's files and settings in the environment
SYNTHESIS = gatesyn tools/synth.tcl

# layout: one session a stage script
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# versions, mixed into every stage's stamp
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1)

# simulation: the four-state simulator, compiling and running in one call
SIMULATION = poppy sim
