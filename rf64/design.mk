# the derivative with 64-entry register files: its RTL is rtl/ patched by
# rf64/rtl.patch into build/rf64/rtl, and it is built and signed off in
# build/rf64
DESIGN_FILE = rf64/design.json
RF64_BUILD = build/rf64
RF64_RTL = $(RF64_BUILD)/rtl
RTL_LIST = rf64/files.f
FLOW_BUILD = $(RF64_BUILD)/flow
FLOW_CONFIG = rf64/config.mk
SIGNOFF_CONFIG = signoff/cowlitz_asr_rf64.toml
MACRO_MODELS = sim/ICGx1_ASAP7_75t_L.v sim/fakeregfile_64x64.v
BENCH_DIR = $(RF64_BUILD)/bench
BENCH_SIM_DIR = $(RF64_BUILD)/bench_sim
export MACRO_CELL = fakeregfile_64x64
FLOORPLAN_SCRIPT = rf64/floorplan.tcl
MACRO_SCRIPT = rf64/macros.tcl
POWER_SOURCES = signoff/power_sources_rf64.toml
SIGNOFF_RUN = build/signoff/cowlitz_asr_rf64
MACRO_COUNT = 24
SIGNOFF_OUT = $(RF64_BUILD)/signoff
XCHECK_BUILD = $(RF64_BUILD)/xcheck
VIEW_COMMIT_DIR = views/rf64
SPARE_CLUSTERS = 60
EQUIV_DIR = $(RF64_BUILD)/equiv
EDGE_BUILD = $(RF64_BUILD)/edge_check
SIGNOFF_DESIGNS = rf64
DOC_PICTURE = doc/layout_rf64.png
# the hand-off layout: the timing ECO's, after the power recovery of
# flow/power.mk, which holds the window power under 1.05 times the base's
HANDOFF_VARIANT = power
