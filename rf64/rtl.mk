# the derivative's RTL: a copy of rtl/ with rf64/rtl.patch applied, redone
# when the patch or a base file changes content
RF64_RTL_FILES = $(shell grep -v '^\s*$$' rf64/files.f)

$(eval $(call content_stamp,rf64_rtl,rf64/rtl.patch $(sort $(wildcard rtl/*.sv))))

$(RF64_RTL)/files.sha: $(STAMPS)/rf64_rtl.sha
	rm -rf $(RF64_RTL)
	mkdir -p $(RF64_RTL)
	cp rtl/*.sv $(RF64_RTL)/
	patch -d $(RF64_BUILD) -p1 -s --no-backup-if-mismatch < rf64/rtl.patch
	sha256sum $(RF64_RTL_FILES) > $@

$(RF64_RTL_FILES): $(RF64_RTL)/files.sha ;

.PHONY: rf64_rtl
rf64_rtl: $(RF64_RTL)/files.sha

# the copy comes before the synthesis stamp reads it
$(STAMPS)/synth.sha: $(RF64_RTL)/files.sha

# checks that read the derivative's RTL files directly
ci_function edge_check signoff_reset_x: $(RF64_RTL)/files.sha

# the committed release 1.6 layout of the derivative, unpacked and checked
# against its digests, with the layout and spare checks on its DEF
RF64_START_DIR ?= eco/rf64_release_1_6
RF64_START = $(RF64_BUILD)/start
.PHONY: rf64_start
rf64_start:
	rm -rf $(RF64_START)
	mkdir -p $(RF64_START)
	for file in $(ECO_START_FILES); do xz -dc $(RF64_START_DIR)/$$file.xz > $(RF64_START)/$$file || exit 1; done
	cp $(RF64_START_DIR)/scan_chains.tsv $(RF64_START_DIR)/SHA256SUMS $(RF64_START)/
	cd $(RF64_START) && sha256sum --quiet -c SHA256SUMS
	python3 tests/check_layout.py --def $(RF64_START)/$(BLOCK).def --floorplan-def $(RF64_START)/floorplan.def \
		--chains $(RF64_START)/scan_chains.tsv --order $(RF64_START)/scan_order.tsv $(LAYOUT_MACROS)
	$(MAKE) --no-print-directory spare_check SPARE_DEF=$(RF64_START)/$(BLOCK).def \
		SPARE_FLOORPLAN=$(RF64_START)/floorplan.def SPARE_REFERENCE=$(RF64_START)/place_gp.def
