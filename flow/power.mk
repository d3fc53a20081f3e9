# power recovery on the routed database, a variant of its own after the
# timing ECO (flow/scripts/power_eco.tcl): logic cells with setup slack to
# spare take a higher threshold voltage, on the same footprint and wires,
# and the GDS is merged again without time stamps. A design takes it as its
# hand-off layout by setting HANDOFF_VARIANT = power; the derivative does,
# the base does not.
POWER_RESULTS = $(dir $(FLOW_RESULTS))power
# setup slack, in ps, that every path through a swapped cell keeps: the
# timing ECO's target and 15 ps for the load and slew that a swap changes on
# the paths beside it, which the check of the cell's own paths does not see
export POWER_ECO_SLACK = 45

$(eval $(call content_stamp,power,$(BACKEND_SCRIPTS)/power_eco.tcl $(BACKEND_SCRIPTS)/extract_def.tcl flow/power.mk constraints/flow.sdc))

$(POWER_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(STAMPS)/power.sha
	mkdir -p $(POWER_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(POWER_RESULTS)/6_power_input.odb
	echo "# constraints are read by power_eco.tcl after the parasitics" > $(POWER_RESULTS)/6_power_input.sdc
	EXTRACT_RUN='$(EXTRACT_RUN)' $(FLOW_STAGE) FLOW_VARIANT=power run RUN_SCRIPT=$(BACKEND_SCRIPTS)/power_eco.tcl \
		RUN_LOG_NAME_STEM=6_power
	$(FLOW_STAGE) FLOW_VARIANT=power do-6_report do-gds
	$(GDS_NO_DATES) $@ $@.nodates
	mv $@.nodates $@
$(POWER_RESULTS)/6_final.odb: $(POWER_RESULTS)/6_final.gds ;
power_eco: $(POWER_RESULTS)/6_final.gds
.PHONY: power_eco
