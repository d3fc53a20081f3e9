BACKEND_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))scripts)
BACKEND_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# clock tree
export PRE_CTS_TCL = $(BACKEND_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(BACKEND_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable $(CTS_EXTRA_ARGS)
export FLOW_SDC_FILE = $(BACKEND_PROJECT)/constraints/flow.sdc

# timing repair after the tree, in ps
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# routing
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_SCRIPTS)/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SOUTH_BAND_HEIGHT = 5

# final report and GDS merge
# the macro comes as LEF and Liberty only, so its cell stays empty in the GDS
export PRE_FINAL_REPORT_TCL = $(BACKEND_SCRIPTS)/final_report.tcl
export GDS_ALLOW_EMPTY = fakeregfile_128x64

# hand-off
BLOCK ?= cowlitz_asr
# the timing ECO stage lies on the path to sign-off and passes an unchanged
# layout on as it was routed
HANDOFF_VARIANT ?= eco
HANDOFF_RESULTS = $(dir $(FLOW_RESULTS))$(HANDOFF_VARIANT)
VIEW_SDC_FILES ?= $(BACKEND_PROJECT)/constraints/func.sdc $(BACKEND_PROJECT)/constraints/shift.sdc
VIEWS = $(FLOW_BUILD)/views
ECO_RESULTS = $(dir $(FLOW_RESULTS))eco

.PHONY: cts route final eco views picture

$(eval $(call content_stamp,cts,$(BACKEND_SCRIPTS)/cts.tcl $(BACKEND_SCRIPTS)/post_cts.tcl tests/clock_report.tcl constraints/flow.sdc))
$(eval $(call content_stamp,route,$(BACKEND_SCRIPTS)/global_route.tcl $(BACKEND_SCRIPTS)/post_global_route.tcl))
$(eval $(call content_stamp,final,$(BACKEND_SCRIPTS)/final_report.tcl))

# clock tree and repair
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(FLOW_STAGE) do-4_1_cts do-4_cts
cts: $(FLOW_RESULTS)/4_cts.odb

# global and detailed routing
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(FLOW_STAGE) do-5_1_grt
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_STAGE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
route: $(FLOW_RESULTS)/5_route.odb

# fill, final report and GDS
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(FLOW_STAGE) do-finish
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(FLOW_STAGE) do-gds
final: $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/final/$(BLOCK).def

# timing ECO on the routed database, finished as a variant of its own
$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb $(BACKEND_SCRIPTS)/eco.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_input.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_input.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/6_eco_input.spef
	$(FLOW_STAGE) FLOW_VARIANT=eco run RUN_SCRIPT=$(BACKEND_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(FLOW_STAGE) FLOW_VARIANT=eco do-6_report do-gds
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds ;
eco: $(ECO_RESULTS)/6_final.gds

# hand-off views: abstract, netlist, parasitics and constraints, then a timing model a mode and corner
VIEW_MODES = $(basename $(notdir $(VIEW_SDC_FILES)))
VIEW_MODELS ?= func_ss func_tt func_ff shift_ss shift_ff
VIEW_ASYNC_INPUTS ?= rst_n presetn
VIEW_COMMITTED = $(BLOCK).lef $(BLOCK).v.gz $(foreach mode,$(VIEW_MODES),$(BLOCK)_$(mode).sdc) \
	$(foreach model,$(VIEW_MODELS),$(BLOCK)_$(model).lib)
VIEW_FILES = $(VIEW_COMMITTED) $(BLOCK).gds $(BLOCK).v $(foreach corner,ss tt ff,$(BLOCK)_$(corner).spef)
# programs that no committed view may name
VIEW_PROGRAMS = $(notdir $(PNR_EXE)) $(firstword $(SYNTHESIZE)) $(firstword $(SIMULATOR))
# the flow's configuration names no typical corner, so the platform's lists are given for it
VIEW_RUN = $(FLOW_STAGE) FLOW_VARIANT=$(HANDOFF_VARIANT) run RUN_SCRIPT=$(BACKEND_SCRIPTS)/views.tcl \
	VIEW_DIR=$(abspath $(VIEWS)) VIEW_SDC_FILES='$(VIEW_SDC_FILES)' VIEW_ASYNC_INPUTS='$(VIEW_ASYNC_INPUTS)' \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
$(VIEWS)/SHA256SUMS: $(HANDOFF_RESULTS)/6_final.gds $(BACKEND_SCRIPTS)/views.tcl \
		$(BACKEND_SCRIPTS)/derate_model.py $(wildcard $(dir $(firstword $(VIEW_SDC_FILES)))*.sdc)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_layout VIEW_PART=layout
	for model in $(VIEW_MODELS); do \
		case $$model in *_ss) corner=slow ;; *_tt) corner=typical ;; *_ff) corner=fast ;; *) corner= ;; esac; \
		$(VIEW_RUN) RUN_LOG_NAME_STEM=views_$$model VIEW_PART=$$model CORNERS=$$corner || exit 1; \
	done
	gzip -n -c $(VIEWS)/$(BLOCK).v > $(VIEWS)/$(BLOCK).v.gz
	cp $(HANDOFF_RESULTS)/6_final.gds $(VIEWS)/$(BLOCK).gds
	cd $(VIEWS) && sha256sum $(sort $(VIEW_FILES)) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
views: $(VIEWS)/SHA256SUMS
	PNR_RUN='$(PNR_RUN)' python3 tests/check_views.py --views $(VIEWS) --out $(VIEWS)/check \
		--def $(HANDOFF_RESULTS)/6_final.def --constraints $(dir $(firstword $(VIEW_SDC_FILES))) \
		--models '$(VIEW_MODELS)' --programs '$(VIEW_PROGRAMS)'

# the committed copies of the text views, refreshed from a build
.PHONY: update_views
update_views: $(VIEWS)/SHA256SUMS
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(VIEW_COMMITTED)) views/

# layout for sign-off
$(FLOW_BUILD)/final/$(BLOCK).def: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $(HANDOFF_RESULTS)/6_final.def $@
	cp $(HANDOFF_RESULTS)/6_final.gds $(FLOW_BUILD)/final/$(BLOCK).gds
$(FLOW_BUILD)/final/$(BLOCK).gds: $(FLOW_BUILD)/final/$(BLOCK).def

# layout picture
$(FLOW_BUILD)/layout.png: $(HANDOFF_RESULTS)/6_final.gds $(BACKEND_SCRIPTS)/picture.tcl
	DEF=$(HANDOFF_RESULTS)/6_final.def PNG=$@ $(VIEWER_RUN) $(BACKEND_SCRIPTS)/picture.tcl
picture: $(FLOW_BUILD)/layout.png
