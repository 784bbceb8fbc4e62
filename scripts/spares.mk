.PHONY: check-spares-bad

BUILD ?= build
SPARE_LEFS = $(sort $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*L_1x_*.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_*.lef))
SPARES_BAD := tests/cases/spares_bad
SPARES_BAD_LOG = $(BUILD)/checks/bad/spares.log

# the bad layout holds seven cells, so the floor is raised until its five spares fall short
check-spares-bad:
	$(if $(SPARE_LEFS),,$(error no standard-cell LEFs in LEF_DIR '$(LEF_DIR)'))
	mkdir -p $(dir $(SPARES_BAD_LOG))
	python3 scripts/check_spares.py --def $(SPARES_BAD)/spares_bad.def --lef $(SPARE_LEFS) --level spares_bad \
	  --radius 15 --min-share 0.75 > $(SPARES_BAD_LOG); status=$$?; if [ $$status -ne 1 ]; then \
	  cat $(SPARES_BAD_LOG); echo "check_spares.py exited with $$status on a bad layout"; exit 1; fi
	grep -qxF "FAIL cluster 01 lacks sdfh" $(SPARES_BAD_LOG)
	grep -qxF "FAIL 1 cells beyond 15 um of a cluster centre, farthest u_far at 65.99 um" $(SPARES_BAD_LOG)
	grep -qxF "FAIL spare_01_nand2_0/B floating, not on its tie net spare_01_nand2_0_tie_net" $(SPARES_BAD_LOG)
	grep -qxF "FAIL spare_00_inv_0/A on net n1, not on its tie net spare_00_inv_0_tie_net" $(SPARES_BAD_LOG)
	grep -qxF "FAIL too few spares: 5 is 71.43% of 7 standard cells, floor 75.00%" $(SPARES_BAD_LOG)
	grep -q "^FAIL too much spare area" $(SPARES_BAD_LOG)
	@echo "check_spares.py rejects a cluster without a type, a cell out of reach, untied spare inputs and too few spares"
