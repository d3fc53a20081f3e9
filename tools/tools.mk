ifndef TOOLS_MK
TOOLS_MK := 1

FLOW_HOME ?= /opt/orfs/flow

# synthesis: $(SYNTHESIZE) OUT_DIR FILE_LIST
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = gatesyn --version

# place and route: the stock flow on the router's own binary, and single scripts
PNR_EXE = /usr/local/bin/laypnr
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE)
# the tree builder trades skew for slack unless this bound is given
export CTS_EXTRA_ARGS = -max_skew 20
# the timing ECO's hold repair pads only the ends that miss its target;
# without this it padded every end near it
export ECO_HOLD_ARGS = -hold_missed_only

PNR_RUN = $(PNR_EXE) -no_init -no_splash -threads 8 -exit
PNR_VERSION = $(PNR_EXE) --version

# simulation of netlists, four-state
SIMULATOR = poppy sim -nospecify --threads 4

# the RTL testbench in the team's simulator, beside Verilator's runs:
# $(call BENCH_SIMULATE,TIMESCALE,TOP,SOURCES AND PLUSARGS); exits 1 on an
# error or a failed assertion
BENCH_SIMULATE = poppy sim --threads 2 --timescale $(1) --top $(2) $(3)

# pictures and reports on DEF
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 8 -exit

# parasitics of a routed DEF for the timing ECO, with the extractor that the
# sign-off runs
EXTRACT_RUN = openroad -no_init -no_splash -threads 8 -exit

endif
