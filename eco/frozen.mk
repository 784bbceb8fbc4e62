.PHONY: frozen-except-bad frozen-except-good

BUILD ?= build
FROZEN_CASE := tests/cases/frozen_bad
FROZEN_OUT := $(BUILD)/checks/frozen

# what the generator must say on each bad input, and nothing else
FROZEN_STRAY := _108_ (BUFx2_ASAP7_75t_R): moved +0.054 um in x and +0.000 um in y, in no record and not a \
	legalization neighbour: its start place is clear of every recorded cell
FROZEN_REMOVAL := _102_ (INVx1_ASAP7_75t_R): removed from the start layout, but not among the patch's removed cells
FROZEN_RESIZE := _103_: master changed from BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R, but not in the repair's record

# frozen_except FINAL PATCH REPAIR RUN: the generator on the small case, its messages in RUN.log
frozen_except = python3 eco/frozen_except.py --start $(FROZEN_CASE)/start.def --final $(FROZEN_CASE)/$(1) \
	--patch $(FROZEN_CASE)/$(2) --repair $(FROZEN_CASE)/$(3) --start-name $(FROZEN_CASE)/start.def \
	--out $(FROZEN_OUT)/$(4).toml > $(FROZEN_OUT)/$(4).log 2>&1

# frozen_bad FINAL PATCH REPAIR RUN MESSAGE: the generator must stop with MESSAGE alone and write no table
frozen_bad = if $(call frozen_except,$(1),$(2),$(3),$(4)); then cat $(FROZEN_OUT)/$(4).log; \
	echo "frozen_except.py passed $(4)"; exit 1; fi; \
	grep -qxF "$(5)" $(FROZEN_OUT)/$(4).log && test "$$(wc -l < $(FROZEN_OUT)/$(4).log)" -eq 1 \
	  || { cat $(FROZEN_OUT)/$(4).log; echo "frozen_except.py stopped on $(4) without the expected message"; exit 1; }; \
	test ! -e $(FROZEN_OUT)/$(4).toml

frozen-except-bad: eco/frozen_except.py
	mkdir -p $(FROZEN_OUT)
	$(call frozen_bad,final_stray.def,patch_cells.txt,repair_cells.txt,stray,$(FROZEN_STRAY))
	$(call frozen_bad,final.def,patch_missing_removal.txt,repair_cells.txt,unlisted_removal,$(FROZEN_REMOVAL))
	$(call frozen_bad,final.def,patch_cells.txt,repair_missing_resize.txt,unlisted_resize,$(FROZEN_RESIZE))
	@echo "frozen_except.py stops on a cell moved clear of every recorded cell, a removal that the patch does" \
	  "not list and a master change that the repair does not list"

frozen-except-good: eco/frozen_except.py
	mkdir -p $(FROZEN_OUT)
	$(call frozen_except,final.def,patch_cells.txt,repair_cells.txt,good) || { cat $(FROZEN_OUT)/good.log; exit 1; }
	diff $(FROZEN_CASE)/frozen.toml $(FROZEN_OUT)/good.toml
	@echo "frozen_except.py lists the small case's new register, removed cell, resized cell and legalization" \
	  "neighbour, and accounts for every other change"
