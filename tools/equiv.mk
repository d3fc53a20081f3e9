ifndef EQUIV_MK
EQUIV_MK := 1

EQUIV_DIR ?= build/ci/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_RUN = FLOW_HOME=$(FLOW_HOME) PNR_RUN='$(PNR_RUN)' EQUIV_THREADS=$(EQUIV_THREADS) \
	EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv.sh

.PHONY: equiv equiv_synth

# placed netlist against the RTL
equiv: $(RESULTS)/3_place.odb
	$(EQUIV_RUN) $(EQUIV_DIR)/place $< $(RTL_LIST)

# synthesized netlist against the RTL
equiv_synth: $(NETLIST)
	$(EQUIV_RUN) $(EQUIV_DIR)/synth $< $(RTL_LIST)

endif
