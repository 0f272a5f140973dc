# Tool commands

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck
VIEWER ?= openroad

# Synthesis: file list, constraints, netlist, report folder, threads
SYNTHESIS_RUN = $(SYNTHESIS) tools/synth.tcl

# Layout: one flow stage a call, in a fresh session
LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -no_splash -exit

# Picture: the open viewer, without a display
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -threads $(THREADS) -exit
