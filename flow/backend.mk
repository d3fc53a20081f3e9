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

# the timing ECO on the routed database repairs what misses these, in ps;
# hold gets 2 ps over its +10 ps target, which the ECO kept when it read the
# router's own extraction, 1.3 ps optimistic at FF against the sign-off's (r16)
# setup is kept at +25 ps. The ECO times in the router's timer, both
# corners in one session, on constraints read on its input. On the base's
# release 1.7 layout it read the memory data gate's enable from
# m_axi_awready at +27.2 ps where sign-off read +24.7 ps: the same script
# on the same layout and parasitics read +26.5 ps in the router's timer and
# +24.7 ps in the sign-off's, whose port budgets count from a register clock
# pin 1.8 ps later. So the ECO repairs what is under +30 ps.
export ECO_SETUP_TARGET = 30
export ECO_HOLD_TARGET = 12

# routing
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_SCRIPTS)/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The band ends on a gcell edge (0.57 um rows), below the rows where the
# port registers' clock leaves and nets run east and west. At 5 um the
# band's top row, 4.56 to 5.13 um, filled with three to five tracks in hand
# on the first release 1.6 layouts of both designs, and at 4.5 um the row
# from 3.99 to 4.56 um filled with four on the base's next.
export SOUTH_BAND_HEIGHT = 3.9

# final report and GDS merge
# the macro comes as LEF and Liberty only, so its cell stays empty in the GDS
export PRE_FINAL_REPORT_TCL = $(BACKEND_SCRIPTS)/final_report.tcl
export GDS_ALLOW_EMPTY = $(or $(MACRO_CELL),fakeregfile_128x64)

# hand-off
BLOCK ?= cowlitz_asr
# release 1.3 is a full build from the RTL, finished by its timing ECO stage
HANDOFF_VARIANT ?= eco
HANDOFF_RESULTS = $(dir $(FLOW_RESULTS))$(HANDOFF_VARIANT)
VIEW_SDC_FILES ?= $(BACKEND_PROJECT)/constraints/func.sdc $(BACKEND_PROJECT)/constraints/shift.sdc
VIEWS = $(FLOW_BUILD)/views
ECO_RESULTS = $(dir $(FLOW_RESULTS))eco

.PHONY: cts route final eco views picture

$(eval $(call content_stamp,cts,$(BACKEND_SCRIPTS)/cts.tcl $(BACKEND_SCRIPTS)/post_cts.tcl $(BACKEND_SCRIPTS)/port_balance.tcl tests/clock_report.tcl constraints/flow.sdc))
$(eval $(call content_stamp,route,$(BACKEND_SCRIPTS)/global_route.tcl $(BACKEND_SCRIPTS)/post_global_route.tcl flow/backend.mk))
$(eval $(call content_stamp,final,$(BACKEND_SCRIPTS)/final_report.tcl))
$(eval $(call content_stamp,eco,$(BACKEND_SCRIPTS)/eco.tcl $(BACKEND_SCRIPTS)/extract_def.tcl tests/clock_report.tcl constraints/flow.sdc))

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

# gcell edges over the router's capacity after global route, with the nets on
# them and the M6 tracks that the grid leaves over the macro row
congested_nets: $(FLOW_RESULTS)/5_1_grt.odb
	DB=$< OUT=$(REPORTS)/congested_nets.tsv $(PNR_RUN) $(BACKEND_SCRIPTS)/congested_nets.tcl \
		> $(REPORTS)/congested_nets.log 2>&1 || { tail -20 $(REPORTS)/congested_nets.log; exit 1; }
	grep -E '^(over|nets|m6)' $(REPORTS)/congested_nets.log
.PHONY: congested_nets

# fill, final report and GDS
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(FLOW_STAGE) do-finish
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(FLOW_STAGE) do-gds
final: $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/final/$(BLOCK).def

# timing ECO on the routed database, finished as a variant of its own; the
# GDS is written again without time stamps, so that its digest repeats
# eco.tcl reads the constraints itself once the parasitics are in, so the
# stage starts from an empty SDC
$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb $(STAMPS)/eco.sha
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_input.odb
	echo "# constraints are read by eco.tcl after the parasitics" > $(ECO_RESULTS)/6_eco_input.sdc
	EXTRACT_RUN='$(EXTRACT_RUN)' $(FLOW_STAGE) FLOW_VARIANT=eco run RUN_SCRIPT=$(BACKEND_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(FLOW_STAGE) FLOW_VARIANT=eco do-6_report do-gds
	$(GDS_NO_DATES) $@ $@.nodates
	mv $@.nodates $@
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds ;
eco: $(ECO_RESULTS)/6_final.gds

# start files of a release layout, for the metal-only patches that follow it,
# written from a full build of that release
RELEASE_START_DIR ?= $(FLOW_BUILD)/release_start
release_start:
	rm -rf $(RELEASE_START_DIR)
	mkdir -p $(RELEASE_START_DIR)
	cp $(FLOW_BUILD)/final/$(BLOCK).def $(FLOW_BUILD)/floorplan.def $(FLOW_BUILD)/place_gp.def \
		$(REPORTS)/scan_chains.tsv $(REPORTS)/scan_order.tsv $(RELEASE_START_DIR)/
	cp $(FLOW_NETLIST) $(RELEASE_START_DIR)/$(BLOCK)_synth.v
	cd $(RELEASE_START_DIR) && sha256sum $(sort $(ECO_START_FILES) scan_chains.tsv) > SHA256SUMS
	cd $(RELEASE_START_DIR) && for file in $(ECO_START_FILES); do xz -9 -T1 $$file || exit 1; done
.PHONY: release_start

# metal-only patch
# release 1.2 was the credits patch on the release 1.1 layout, which is
# rebuilt here from the committed start and edit list as the layout that
# release 1.3's frozen check compares with; the start's files are unpacked
# and checked against their digests, and the DEF written back from the
# database must equal the start. A later patch on release 1.4 sets
# ECO_START_DIR to eco/release_1_4 and gives its own edit list and variant.
ECO_START_DIR = eco/release_1_1
ECO_START_FILES = cowlitz_asr.def cowlitz_asr_synth.v floorplan.def place_gp.def scan_order.tsv
ECO_START = $(FLOW_BUILD)/eco_start
ECO_EDIT_LIST = eco/credits_12.tsv
METAL_ECO_VARIANT = credits_12
METAL_RESULTS = $(dir $(FLOW_RESULTS))$(METAL_ECO_VARIANT)
START_RESULTS = $(dir $(FLOW_RESULTS))release_1_1
GDS_NO_DATES = $(PYTHON_EXE) $(BACKEND_SCRIPTS)/gds_no_dates.py

$(eval $(call content_stamp,eco_start,$(ECO_START_DIR)/* $(BACKEND_SCRIPTS)/eco_start.tcl))
$(eval $(call content_stamp,metal_eco,$(ECO_EDIT_LIST) $(BACKEND_SCRIPTS)/metal_eco.tcl))

$(ECO_START)/SHA256SUMS: $(STAMPS)/eco_start.sha
	rm -rf $(ECO_START)
	mkdir -p $(ECO_START)
	for file in $(ECO_START_FILES); do xz -dc $(ECO_START_DIR)/$$file.xz > $(ECO_START)/$$file || exit 1; done
	cp $(ECO_START_DIR)/scan_chains.tsv $(ECO_START_DIR)/SHA256SUMS $(ECO_START)/
	cd $(ECO_START) && sha256sum --quiet -c SHA256SUMS

$(METAL_RESULTS)/6_eco_start.odb: $(ECO_START)/SHA256SUMS
	mkdir -p $(METAL_RESULTS)
	cp constraints/flow.sdc $(METAL_RESULTS)/6_eco_start.sdc
	$(FLOW_STAGE) FLOW_VARIANT=$(METAL_ECO_VARIANT) run RUN_SCRIPT=$(BACKEND_SCRIPTS)/eco_start.tcl \
		RUN_LOG_NAME_STEM=6_eco_start ECO_START_DEF=$(abspath $(ECO_START)/$(BLOCK).def)
	cmp $(ECO_START)/$(BLOCK).def $(METAL_RESULTS)/6_eco_start.def

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/6_eco_start.odb $(STAMPS)/metal_eco.sha
	$(FLOW_STAGE) FLOW_VARIANT=$(METAL_ECO_VARIANT) run RUN_SCRIPT=$(BACKEND_SCRIPTS)/metal_eco.tcl \
		RUN_LOG_NAME_STEM=6_metal_eco ECO_EDIT_LIST=$(abspath $(ECO_EDIT_LIST))

# final report and GDS, the GDS written again without time stamps so that
# its digest repeats between builds
$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb $(BACKEND_SCRIPTS)/gds_no_dates.py
	$(FLOW_STAGE) FLOW_VARIANT=$(METAL_ECO_VARIANT) do-6_report do-gds
	$(GDS_NO_DATES) $@ $@.nodates
	mv $@.nodates $@
$(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/6_final.gds ;
metal_eco: $(METAL_RESULTS)/6_final.gds

# the release 1.2 layout (the release 1.1 start with the credits patch), which
# sign-off's frozen section compares the new layout with
RELEASE_1_2_DEF = $(FLOW_BUILD)/release_1_2/$(BLOCK).def
$(RELEASE_1_2_DEF): $(METAL_RESULTS)/6_final.def
	mkdir -p $(dir $@)
	cp $< $@
	sha256sum $@

# the release 1.3 layout as committed, unpacked and checked against its
# digests, which sign-off's frozen section compares the new layout with
RELEASE_1_3_DIR = eco/release_1_3
RELEASE_1_3 = $(FLOW_BUILD)/release_1_3
RELEASE_1_3_DEF = $(RELEASE_1_3)/$(BLOCK).def
$(eval $(call content_stamp,release_1_3,$(RELEASE_1_3_DIR)/*))
$(RELEASE_1_3_DEF): $(STAMPS)/release_1_3.sha
	rm -rf $(RELEASE_1_3)
	mkdir -p $(RELEASE_1_3)
	for file in $(ECO_START_FILES); do xz -dc $(RELEASE_1_3_DIR)/$$file.xz > $(RELEASE_1_3)/$$file || exit 1; done
	cp $(RELEASE_1_3_DIR)/scan_chains.tsv $(RELEASE_1_3_DIR)/SHA256SUMS $(RELEASE_1_3)/
	cd $(RELEASE_1_3) && sha256sum --quiet -c SHA256SUMS

# start of the next metal-only change: the release 1.4 layout as committed,
# unpacked and checked against its digests; the DEF read into a database and
# written back must equal it, and its spares must be those of a full build
NEXT_START_DIR = eco/release_1_4
NEXT_START = $(FLOW_BUILD)/next_start
NEXT_START_RESULTS = $(dir $(FLOW_RESULTS))next_start

$(eval $(call content_stamp,next_start,$(NEXT_START_DIR)/* $(BACKEND_SCRIPTS)/eco_start.tcl))

$(NEXT_START)/SHA256SUMS: $(STAMPS)/next_start.sha
	rm -rf $(NEXT_START)
	mkdir -p $(NEXT_START)
	for file in $(ECO_START_FILES); do xz -dc $(NEXT_START_DIR)/$$file.xz > $(NEXT_START)/$$file || exit 1; done
	cp $(NEXT_START_DIR)/scan_chains.tsv $(NEXT_START_DIR)/SHA256SUMS $(NEXT_START)/
	cd $(NEXT_START) && sha256sum --quiet -c SHA256SUMS

$(NEXT_START_RESULTS)/6_eco_start.odb: $(NEXT_START)/SHA256SUMS
	mkdir -p $(NEXT_START_RESULTS)
	cp constraints/flow.sdc $(NEXT_START_RESULTS)/6_eco_start.sdc
	$(FLOW_STAGE) FLOW_VARIANT=next_start run RUN_SCRIPT=$(BACKEND_SCRIPTS)/eco_start.tcl \
		RUN_LOG_NAME_STEM=6_eco_start ECO_START_DEF=$(abspath $(NEXT_START)/$(BLOCK).def)
	cmp $(NEXT_START)/$(BLOCK).def $(NEXT_START_RESULTS)/6_eco_start.def

# the same layout as a database in the open tools' format, for sign-off's
# frozen section; it holds the base's register file, also in the
# derivative's build
NEXT_START_DB = $(NEXT_START)/$(BLOCK).odb
$(NEXT_START_DB): $(NEXT_START)/SHA256SUMS $(BACKEND_SCRIPTS)/start_db.tcl $(BACKEND_SCRIPTS)/read_layout.tcl
	DEF=$(NEXT_START)/$(BLOCK).def ODB=$@.tmp FLOW_HOME=$(FLOW_HOME) MACRO_CELL=fakeregfile_128x64 \
		$(VIEWER_RUN) $(BACKEND_SCRIPTS)/start_db.tcl \
		> $(NEXT_START)/start_db.log 2>&1 || { tail -5 $(NEXT_START)/start_db.log; exit 1; }
	mv $@.tmp $@

next_start: $(NEXT_START_RESULTS)/6_eco_start.odb
	python3 tests/check_layout.py --def $(NEXT_START)/$(BLOCK).def --floorplan-def $(NEXT_START)/floorplan.def \
		--chains $(NEXT_START)/scan_chains.tsv --order $(NEXT_START)/scan_order.tsv
	$(MAKE) --no-print-directory spare_check SPARE_DEF=$(NEXT_START)/$(BLOCK).def \
		SPARE_FLOORPLAN=$(NEXT_START)/floorplan.def SPARE_REFERENCE=$(NEXT_START)/place_gp.def
.PHONY: next_start

# checks of the patch
# the registers whose next state the RTL change moves, found by comparing
# cones of the start's and the new synthesis; the edit list applied to the
# start's routed netlist must match the new synthesis, and without it must not.
# The new synthesis is that of the release 1.2 RTL, committed with the
# release 1.3 layout, since the RTL has moved on since.
ECO_CHECK = $(FLOW_BUILD)/eco_check
ECO_CHANGED_REGISTERS = u_egress_stash.stash_credit[2] u_egress_stash.stash_credit[3] u_egress_stash.stash_credit[4]
ECO_NETLIST = $(RELEASE_1_3)/$(BLOCK)_synth.v
eco_cones: $(METAL_RESULTS)/6_eco_start.odb $(RELEASE_1_3_DEF)
	mkdir -p $(ECO_CHECK)
	python3 $(BACKEND_SCRIPTS)/eco_cones.py --report $(ECO_CHECK)/cones_synth.tsv compare \
		$(ECO_START)/$(BLOCK)_synth.v $(ECO_NETLIST) $(foreach register,$(ECO_CHANGED_REGISTERS),--expect '$(register)')
	python3 $(BACKEND_SCRIPTS)/eco_cones.py --report $(ECO_CHECK)/cones_patched.tsv \
		patch $(ECO_EDIT_LIST) $(METAL_RESULTS)/6_eco_start.v $(ECO_NETLIST)
	@python3 $(BACKEND_SCRIPTS)/eco_cones.py patch - $(METAL_RESULTS)/6_eco_start.v $(ECO_NETLIST) \
		> $(ECO_CHECK)/cones_unpatched.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ]; then echo "eco_cones: the unpatched netlist fails, as it must"; \
	else echo "eco_cones: FAIL the unpatched netlist gave status $$status"; exit 1; fi

# cells, pins, outline and supply wiring as at the start, and the nets whose
# pins changed exactly those of the edit list; other rerouted nets are counted
eco_changes: $(METAL_RESULTS)/6_final.def
	mkdir -p $(ECO_CHECK)
	python3 $(BACKEND_SCRIPTS)/def_changes.py $(ECO_START)/$(BLOCK).def $< --edits $(ECO_EDIT_LIST) \
		--out $(ECO_CHECK)/nets.tsv > $(ECO_CHECK)/changes.log; status=$$?; cat $(ECO_CHECK)/changes.log; exit $$status

# slack of the patched paths, start against patch, at SS and FF
eco_paths: $(METAL_RESULTS)/6_final.odb
	mkdir -p $(ECO_CHECK)
	for layout in 6_eco_start 6_final; do \
		for corner in SS FF; do \
			DB=$(METAL_RESULTS)/$$layout.odb MODE=func CORNER=$$corner CLOCK_TREE_BUILT=1 FLOW_HOME=$(FLOW_HOME) \
				ECO_EDIT_LIST=$(ECO_EDIT_LIST) OUT=$(ECO_CHECK)/paths_$${layout}_$$corner.tsv \
				$(PNR_RUN) $(SCRIPTS)/eco_paths.tcl > $(ECO_CHECK)/paths_$${layout}_$$corner.log 2>&1 \
				|| { tail -20 $(ECO_CHECK)/paths_$${layout}_$$corner.log; exit 1; }; \
			grep '^eco_path' $(ECO_CHECK)/paths_$${layout}_$$corner.log; \
		done; \
	done

.PHONY: eco_cones eco_changes eco_paths

# the start's own GDS, merged the same way, for the mask comparison
$(START_RESULTS)/6_final.gds: $(ECO_START)/SHA256SUMS $(BACKEND_SCRIPTS)/gds_no_dates.py
	mkdir -p $(START_RESULTS) $(FLOW_BUILD)/logs/asap7/$(BLOCK)/release_1_1
	cp $(ECO_START)/$(BLOCK).def $(START_RESULTS)/6_final.def
	$(FLOW_STAGE) FLOW_VARIANT=release_1_1 do-gds
	$(GDS_NO_DATES) $@ $@.nodates
	mv $@.nodates $@

# mask layers that the patch changed; a front-end layer fails it
$(FLOW_BUILD)/masks/layers.tsv: $(START_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds $(BACKEND_SCRIPTS)/gds_layers.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) $(BACKEND_SCRIPTS)/gds_layers.py $(START_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds --out $@.new > $(dir $@)/layers.log 2>&1 \
		|| { cat $(dir $@)/layers.log; exit 1; }
	mv $@.new $@
	tail -1 $(dir $@)/layers.log
masks: $(FLOW_BUILD)/masks/layers.tsv

.PHONY: metal_eco masks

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
TECH_LEF_FILE = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
$(VIEWS)/SHA256SUMS: $(HANDOFF_RESULTS)/6_final.gds $(BACKEND_SCRIPTS)/views.tcl \
		$(BACKEND_SCRIPTS)/derate_model.py $(BACKEND_SCRIPTS)/lef_supply_pins.py $(wildcard $(dir $(firstword $(VIEW_SDC_FILES)))*.sdc)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_layout VIEW_PART=layout
	python3 $(BACKEND_SCRIPTS)/lef_supply_pins.py --tech $(TECH_LEF_FILE) $(VIEWS)/$(BLOCK).lef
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
		--models '$(VIEW_MODELS)' --programs '$(VIEW_PROGRAMS)' --tech $(TECH_LEF_FILE) --sources $(POWER_SOURCES)
	cd tests/chip_read && FLOW_HOME=$(FLOW_HOME) BLOCK_LEF=$(abspath $(VIEWS)/$(BLOCK).lef) $(VIEWER_RUN) chip_read.tcl \
		> $(abspath $(VIEWS))/check/chip_read.log 2>&1; status=$$?; \
		grep -E '^(chip|  block|  nearest|PASS|FAIL)' $(abspath $(VIEWS))/check/chip_read.log; exit $$status

# the committed copies of the text views, refreshed from a build
.PHONY: update_views
VIEW_COMMIT_DIR ?= views
update_views: $(VIEWS)/SHA256SUMS
	mkdir -p $(VIEW_COMMIT_DIR)
	cp $(addprefix $(VIEWS)/,$(VIEW_COMMITTED)) $(VIEW_COMMIT_DIR)/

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

# the README's copy: 1,000 pixels wide, 256 colours, no metadata
DOC_PICTURE ?= doc/layout.png
doc_picture: $(FLOW_BUILD)/layout.png
	convert $< -resize 1000x -colors 256 -strip $(DOC_PICTURE)
.PHONY: doc_picture
