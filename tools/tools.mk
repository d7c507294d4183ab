# Tool commands for synthesis and layout

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Synthesis: gatesyn runs tools/synth.tcl, which takes its settings from the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout stages: laypnr runs the OpenROAD scripts of flow/
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# Pictures: openroad draws the DEF of a stage off screen
DRAW = env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl
