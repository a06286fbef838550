# synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)

# layout
PNR ?= laypnr
PNR_FLAGS = -exit -no_init -no_splash -threads $(NUM_THREADS)
PNR_RUN = $(PNR) $(PNR_FLAGS)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -1)
PNR_HOOKS = tools/hooks

# the tree builder's own bound on skew, in ps: 34 ps is the partition's share
CTS_ARGS = -max_skew 30

# pictures, from DEF
VIEWER ?= openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash

# GDS merge
LAYOUT_VIEWER ?= klayout
LAYOUT_VIEWER_RUN = $(LAYOUT_VIEWER) -zz

# simulation
SIM ?= poppy
SIM_RUN = $(SIM) sim --threads $(NUM_THREADS) --build-threads $(NUM_THREADS)

# equivalence
EQUIV ?= eqcheck
EQUIV_RUN = $(EQUIV) --config
