# formal check of the interlock between the weight pipeline and compaction
.PHONY: formal formal-spaced formal-bad
FORMAL := $(BUILD)/formal
FORMAL_FAULT := tests/cases/interlock_fault_late_pause.patch
FORMAL_RTL_ROOT ?= rtl
formal_run = cd formal && sby -f -j 2 --prefix ../$(FORMAL)/interlock interlock.sby $(1)
formal_passed = for task in $(1); do grep -q '^PASS' $(FORMAL)/interlock_$$task/status || exit 1; done

$(FORMAL)/rtl.f: FORCE
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(TOP_RTL)) > $@

formal: $(FORMAL)/rtl.f
	$(call formal_run,bmc prove cover)
	$(call formal_passed,bmc prove cover)

# the same properties with pausing commands spaced apart, for comparison with the full run
formal-spaced: $(FORMAL)/rtl.f
	$(call formal_run,spaced_bmc spaced_prove spaced_z3)
	$(call formal_passed,spaced_bmc spaced_prove spaced_z3)

# the proof must reject a design whose weight port closes only when the command is taken
formal-bad:
	rm -rf $(FORMAL)/bad
	mkdir -p $(FORMAL)/bad
	cp -r $(FORMAL_RTL_ROOT) $(FORMAL)/bad/rtl
	patch -s -d $(FORMAL)/bad -p1 < $(FORMAL_FAULT)
	printf '%s\n' $(abspath $(patsubst $(FORMAL_RTL_ROOT)/%,$(FORMAL)/bad/rtl/%,$(TOP_RTL))) > $(FORMAL)/bad/rtl.f
	@if $(call formal_run,bad) > $(CURDIR)/$(FORMAL)/bad.log; then \
	  echo "the proof passed a weight port that closes late"; exit 1; fi
	@grep -q '^FAIL' $(FORMAL)/interlock_bad/status
	@grep -q 'failed assertion .*late_held_in_pause' $(FORMAL)/bad.log
	@echo "the proof rejects a weight port that closes late"
