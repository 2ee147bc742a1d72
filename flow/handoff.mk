# Hand-off views of the slice and the top, written from each level's final database

HANDOFF := build/handoff
HANDOFF_SLICE := $(HANDOFF)/ldm_slice
HANDOFF_TOP := $(HANDOFF)/ldm_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# The final databases and the files that the last stage wrote beside them. They are read as they
# are and never remade here, so a missing one stops the target.
HANDOFF_SLICE_DB ?= $(SLICE_BUILD)/final.odb
HANDOFF_SLICE_NETLIST ?= $(SLICE_BUILD)/final.v
HANDOFF_SLICE_SPEF ?= $(SLICE_BUILD)/final.spef
HANDOFF_TOP_DB ?= $(TOP_BUILD)/final.odb
HANDOFF_TOP_NETLIST ?= $(TOP_BUILD)/final.v
HANDOFF_TOP_SPEF ?= $(TOP_BUILD)/final.spef
HANDOFF_TOP_GDS ?= $(TOP_BUILD)/final.gds

# Each session runs on two threads, and make -j2 runs two of them at a time
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 2 -exit

# Capacitance of each corner as sign-off extracts it, the nominal extraction times this factor
HANDOFF_SPEF_FACTOR_slow := 1.12
HANDOFF_SPEF_FACTOR_typ := 1.0
HANDOFF_SPEF_FACTOR_fast := 0.88
HANDOFF_SPEF_SETTINGS := HANDOFF_SPEF_FACTOR_slow HANDOFF_SPEF_FACTOR_typ HANDOFF_SPEF_FACTOR_fast

# Macro Liberty of each corner. The top reads the slice by the slice's hand-off model.
HANDOFF_SLICE_LIBS_SLOW := $(SLICE_MACRO_LIBS_SLOW)
HANDOFF_SLICE_LIBS_TYP := $(foreach macro,$(SLICE_MACROS),$(call macro_lib_typ,$(macro)))
HANDOFF_SLICE_LIBS_FAST := $(SLICE_MACRO_LIBS_FAST)
HANDOFF_TOP_LIBS_SLOW := $(TOP_BANK_LIB_SLOW) $(HANDOFF_SLICE)/ldm_slice_slow.lib
HANDOFF_TOP_LIBS_TYP := $(SRAM_KIT_DIR)/lib/$(TOP_BANK_MACRO)_typ_1p20V_25C.lib $(HANDOFF_SLICE)/ldm_slice_typ.lib
HANDOFF_TOP_LIBS_FAST := $(TOP_BANK_LIB_FAST) $(HANDOFF_SLICE)/ldm_slice_fast.lib
HANDOFF_KIT_LIBS := $(STDCELL_LIB_SLOW) $(STDCELL_LIB_TYP) $(STDCELL_LIB_FAST) $(HANDOFF_SLICE_LIBS_SLOW) \
  $(HANDOFF_SLICE_LIBS_TYP) $(HANDOFF_SLICE_LIBS_FAST) $(filter-out $(HANDOFF_SLICE)/%,$(HANDOFF_TOP_LIBS_SLOW) \
  $(HANDOFF_TOP_LIBS_TYP) $(HANDOFF_TOP_LIBS_FAST))

handoff_upper = $(shell echo $(1) | tr a-z A-Z)

# Every file that the hand-off holds
HANDOFF_FILES := $(HANDOFF_SLICE)/ldm_slice.lef $(HANDOFF_SLICE)/ldm_slice.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/ldm_slice_$(corner).lib $(HANDOFF_SLICE)/ldm_slice_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SLICE)/ldm_slice.$(mode).sdc \
    $(HANDOFF_SLICE)/reports/ports_$(mode)_slow.txt $(HANDOFF_SLICE)/reports/ports_$(mode)_fast.txt) \
  $(HANDOFF_TOP)/ldm_top.gds $(HANDOFF_TOP)/ldm_top.lef $(HANDOFF_TOP)/ldm_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ldm_top_$(corner).lib $(HANDOFF_TOP)/ldm_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/ldm_top.$(mode).sdc \
    $(HANDOFF_TOP)/reports/ports_$(mode)_slow.txt $(HANDOFF_TOP)/reports/ports_$(mode)_fast.txt)

.PHONY: handoff check-abstracts

handoff: $(HANDOFF_FILES) check-abstracts
	@missing=""; \
	for file in $(HANDOFF_FILES); do \
	  test -s $$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "FAIL handoff: missing or empty:$$missing"; exit 1; fi; \
	ls -l $(HANDOFF_FILES); \
	echo "PASS handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

$(HANDOFF_SLICE) $(HANDOFF_TOP):
	@mkdir -p $@/logs $@/reports

# Each abstract must block every layer of its level over the whole outline, pins and their
# spacing aside
ABSTRACT_CHECK := $(or $(PYTHON_EXE),python3) scripts/check_abstract.py --tech $(TECH_LEF)

check-abstracts: $(HANDOFF_SLICE)/ldm_slice.lef $(HANDOFF_TOP)/ldm_top.lef
	@failed=""; \
	$(ABSTRACT_CHECK) --lef $(HANDOFF_SLICE)/ldm_slice.lef --layers $(SLICE_ABSTRACT_LAYERS) || failed="$$failed ldm_slice"; \
	$(ABSTRACT_CHECK) --lef $(HANDOFF_TOP)/ldm_top.lef --layers $(TOP_ABSTRACT_LAYERS) || failed="$$failed ldm_top"; \
	if [ -n "$$failed" ]; then echo "FAIL check-abstracts:$$failed"; exit 1; fi; \
	echo "PASS check-abstracts"

# The top's abstract as write_abstract_lef writes it, from the same database. The check must
# fail on it with exit status 1 and print at least one open strip.
ABSTRACT_BAD := $(CHECKS_BUILD)/abstracts_bad

.PHONY: check-abstracts-bad

check-abstracts-bad:
	@mkdir -p $(ABSTRACT_BAD)
	$(RUN) $(ABSTRACT_BAD)/lef.log env TOP_VIEW_SOURCE=$(HANDOFF_TOP_DB) TOP_VIEW=occupied \
	  TOP_VIEW_FILE=$(ABSTRACT_BAD)/ldm_top.lef $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl
	@status=0; \
	$(ABSTRACT_CHECK) --lef $(ABSTRACT_BAD)/ldm_top.lef --layers $(TOP_ABSTRACT_LAYERS) >$(ABSTRACT_BAD)/check.log 2>&1 \
	  || status=$$?; \
	grep -E 'open strip|^FAIL|^PASS' $(ABSTRACT_BAD)/check.log; \
	if [ $$status -ne 1 ] || ! grep -q 'open strip' $(ABSTRACT_BAD)/check.log; then \
	  echo "FAIL check-abstracts-bad: exit status $$status, no open strip reported"; \
	  exit 1; \
	fi
	@echo "PASS check-abstracts-bad: the check failed on write_abstract_lef's own abstract of the top"

# Slice

$(HANDOFF_SLICE)/layout.sha: FORCE | $(HANDOFF_SLICE)
	@$(call stamp,) $@ $(HANDOFF_SLICE_DB) flow/top/slice_views.tcl scripts/lef_abstract.py $(TECH_LEF)

$(HANDOFF_SLICE)/parasitics.sha: FORCE | $(HANDOFF_SLICE)
	@$(call stamp,$(HANDOFF_SPEF_SETTINGS)) $@ $(HANDOFF_SLICE_SPEF) flow/common/spef_scale.py

$(HANDOFF_SLICE)/models.sha: FORCE | $(HANDOFF_SLICE)
	@$(call stamp,HANDOFF_KIT_LIBS) $@ $(HANDOFF_SLICE_DB) $(SLICE_SDC_FUNC) $(HANDOFF_KIT_LIBS) flow/top/slice_views.tcl

$(HANDOFF_SLICE)/modes.sha: FORCE | $(HANDOFF_SLICE)
	@$(call stamp,HANDOFF_KIT_LIBS) $@ $(HANDOFF_SLICE_DB) $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT) $(HANDOFF_KIT_LIBS) \
	  flow/handoff/mode.tcl flow/common/port_registers.tcl

$(HANDOFF_SLICE)/netlist.sha: FORCE | $(HANDOFF_SLICE)
	@$(call stamp,) $@ $(HANDOFF_SLICE_NETLIST)

$(HANDOFF_SLICE)/ldm_slice.lef: $(HANDOFF_SLICE)/layout.sha
	$(RUN) $(HANDOFF_SLICE)/logs/lef.log env SLICE_VIEW_SOURCE=$(HANDOFF_SLICE_DB) SLICE_VIEW=lef \
	  SLICE_VIEW_FILE=$@ $(HANDOFF_OPENROAD) flow/top/slice_views.tcl

$(HANDOFF_SLICE)/ldm_slice.v: $(HANDOFF_SLICE)/netlist.sha
	cp $(HANDOFF_SLICE_NETLIST) $@

$(HANDOFF_SLICE)/ldm_slice_%.spef: $(HANDOFF_SLICE)/parasitics.sha
	python3 flow/common/spef_scale.py $(HANDOFF_SLICE_SPEF) $(HANDOFF_SPEF_FACTOR_$*) $@

# Timing models in the functional mode, one corner a session (see flow/top/slice_views.tcl)
$(HANDOFF_SLICE)/ldm_slice_%.lib: $(HANDOFF_SLICE)/models.sha $(HANDOFF_SLICE)/ldm_slice_%.spef
	$(RUN) $(HANDOFF_SLICE)/logs/lib_$*.log env SLICE_VIEW_SOURCE=$(HANDOFF_SLICE_DB) SLICE_VIEW=$* \
	  SLICE_VIEW_FILE=$@ SLICE_VIEW_SPEF=$(HANDOFF_SLICE)/ldm_slice_$*.spef SLICE_VIEW_SDC=$(SLICE_SDC_FUNC) \
	  MACRO_LIBS_$(call handoff_upper,$*)='$(HANDOFF_SLICE_LIBS_$(call handoff_upper,$*))' \
	  $(HANDOFF_OPENROAD) flow/top/slice_views.tcl

# Each mode's constraints as resolved at the slow corner, and the clock arrival at the port
# registers at the slow and the fast corner
HANDOFF_SLICE_MODE_ENV = env HANDOFF_LEVEL=ldm_slice HANDOFF_DB=$(HANDOFF_SLICE_DB) \
  HANDOFF_SDC=constraints/ldm_slice.$(1).sdc HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_SLICE)/ldm_slice_$(2).spef \
  HANDOFF_MACRO_LIBS='$(HANDOFF_SLICE_LIBS_$(call handoff_upper,$(2)))' HANDOFF_MODE=$(1) \
  HANDOFF_REPORT=$(HANDOFF_SLICE)/reports/ports_$(1)_$(2).txt

$(HANDOFF_SLICE)/ldm_slice.%.sdc $(HANDOFF_SLICE)/reports/ports_%_slow.txt: $(HANDOFF_SLICE)/modes.sha \
  $(HANDOFF_SLICE)/ldm_slice_slow.spef
	$(RUN) $(HANDOFF_SLICE)/logs/mode_$*_slow.log $(call HANDOFF_SLICE_MODE_ENV,$*,slow) \
	  HANDOFF_SDC_FILE=$(HANDOFF_SLICE)/ldm_slice.$*.sdc $(HANDOFF_OPENROAD) flow/handoff/mode.tcl

$(HANDOFF_SLICE)/reports/ports_%_fast.txt: $(HANDOFF_SLICE)/modes.sha $(HANDOFF_SLICE)/ldm_slice_fast.spef
	$(RUN) $(HANDOFF_SLICE)/logs/mode_$*_fast.log $(call HANDOFF_SLICE_MODE_ENV,$*,fast) \
	  $(HANDOFF_OPENROAD) flow/handoff/mode.tcl

# Top

$(HANDOFF_TOP)/layout.sha: FORCE | $(HANDOFF_TOP)
	@$(call stamp,) $@ $(HANDOFF_TOP_DB) flow/handoff/top_views.tcl scripts/lef_abstract.py $(TECH_LEF)

$(HANDOFF_TOP)/gds.sha: FORCE | $(HANDOFF_TOP)
	@$(call stamp,) $@ $(HANDOFF_TOP_GDS)

$(HANDOFF_TOP)/parasitics.sha: FORCE | $(HANDOFF_TOP)
	@$(call stamp,$(HANDOFF_SPEF_SETTINGS)) $@ $(HANDOFF_TOP_SPEF) flow/common/spef_scale.py

$(HANDOFF_TOP)/models.sha: FORCE | $(HANDOFF_TOP)
	@$(call stamp,HANDOFF_KIT_LIBS) $@ $(HANDOFF_TOP_DB) $(TOP_SDC_FUNC) $(HANDOFF_KIT_LIBS) flow/handoff/top_views.tcl

$(HANDOFF_TOP)/modes.sha: FORCE | $(HANDOFF_TOP)
	@$(call stamp,HANDOFF_KIT_LIBS) $@ $(HANDOFF_TOP_DB) $(TOP_SDC_FUNC) constraints/ldm_top.shift.sdc \
	  $(HANDOFF_KIT_LIBS) flow/handoff/mode.tcl flow/common/port_registers.tcl

$(HANDOFF_TOP)/netlist.sha: FORCE | $(HANDOFF_TOP)
	@$(call stamp,HANDOFF_KIT_LIBS) $@ $(HANDOFF_SLICE_NETLIST) $(HANDOFF_TOP_NETLIST) $(HANDOFF_KIT_LIBS) \
	  flow/handoff/netlist.tcl

$(HANDOFF_TOP)/ldm_top.gds: $(HANDOFF_TOP)/gds.sha
	cp $(HANDOFF_TOP_GDS) $@

$(HANDOFF_TOP)/ldm_top.lef: $(HANDOFF_TOP)/layout.sha
	$(RUN) $(HANDOFF_TOP)/logs/lef.log env TOP_VIEW_SOURCE=$(HANDOFF_TOP_DB) TOP_VIEW=lef TOP_VIEW_FILE=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl

# The slice's module first, then the top with its four instances, linked to the kit alone
$(HANDOFF_TOP)/ldm_top.v: $(HANDOFF_TOP)/netlist.sha
	printf '// ldm_top gate-level netlist: module ldm_slice, then ldm_top with four instances of it\n' >$@
	cat $(HANDOFF_SLICE_NETLIST) $(HANDOFF_TOP_NETLIST) >>$@
	$(RUN) $(HANDOFF_TOP)/logs/netlist.log env NETLIST_FILE=$@ \
	  NETLIST_MACRO_LIBS='$(filter-out $(HANDOFF_SLICE)/%,$(HANDOFF_TOP_LIBS_SLOW)) $(HANDOFF_SLICE_LIBS_SLOW)' \
	  sta -no_init -no_splash -exit flow/handoff/netlist.tcl
	@tail -n 1 $(HANDOFF_TOP)/logs/netlist.log

$(HANDOFF_TOP)/ldm_top_%.spef: $(HANDOFF_TOP)/parasitics.sha
	python3 flow/common/spef_scale.py $(HANDOFF_TOP_SPEF) $(HANDOFF_SPEF_FACTOR_$*) $@

$(HANDOFF_TOP)/ldm_top_%.lib: $(HANDOFF_TOP)/models.sha $(HANDOFF_TOP)/ldm_top_%.spef $(HANDOFF_SLICE)/ldm_slice_%.lib
	$(RUN) $(HANDOFF_TOP)/logs/lib_$*.log env TOP_VIEW_SOURCE=$(HANDOFF_TOP_DB) TOP_VIEW=$* TOP_VIEW_FILE=$@ \
	  TOP_VIEW_SPEF=$(HANDOFF_TOP)/ldm_top_$*.spef TOP_VIEW_SDC=$(TOP_SDC_FUNC) \
	  TOP_VIEW_MACRO_LIBS='$(HANDOFF_TOP_LIBS_$(call handoff_upper,$*))' $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl

HANDOFF_TOP_MODE_ENV = env HANDOFF_LEVEL=ldm_top HANDOFF_DB=$(HANDOFF_TOP_DB) \
  HANDOFF_SDC=constraints/ldm_top.$(1).sdc HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_TOP)/ldm_top_$(2).spef \
  HANDOFF_MACRO_LIBS='$(HANDOFF_TOP_LIBS_$(call handoff_upper,$(2)))' HANDOFF_MODE=$(1) \
  HANDOFF_REPORT=$(HANDOFF_TOP)/reports/ports_$(1)_$(2).txt

$(HANDOFF_TOP)/ldm_top.%.sdc $(HANDOFF_TOP)/reports/ports_%_slow.txt: $(HANDOFF_TOP)/modes.sha \
  $(HANDOFF_TOP)/ldm_top_slow.spef $(HANDOFF_SLICE)/ldm_slice_slow.lib
	$(RUN) $(HANDOFF_TOP)/logs/mode_$*_slow.log $(call HANDOFF_TOP_MODE_ENV,$*,slow) \
	  HANDOFF_SDC_FILE=$(HANDOFF_TOP)/ldm_top.$*.sdc $(HANDOFF_OPENROAD) flow/handoff/mode.tcl

$(HANDOFF_TOP)/reports/ports_%_fast.txt: $(HANDOFF_TOP)/modes.sha $(HANDOFF_TOP)/ldm_top_fast.spef \
  $(HANDOFF_SLICE)/ldm_slice_fast.lib
	$(RUN) $(HANDOFF_TOP)/logs/mode_$*_fast.log $(call HANDOFF_TOP_MODE_ENV,$*,fast) \
	  $(HANDOFF_OPENROAD) flow/handoff/mode.tcl
