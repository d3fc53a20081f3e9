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
