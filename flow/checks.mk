# The project's own checks beside sign-off, on each level's sign-off output and final layout

SIGNOFF_SLICE_OUT := build/signoff/ldm_slice
SIGNOFF_TOP_OUT := build/signoff/ldm_top
TOP_GLOBAL_ROUTE_DB := build/ldm_top/7_global_route.odb
CHECKS_BUILD := build/checks

OWN_CHECKS := check-reset-x check-scan-shift check-flat-timing check-clock-report check-hold-area \
  check-utilization check-tm2-spacing check-ir-sum check-congestion check-bench-figures \
  check-top-floorplan

.PHONY: own-checks $(OWN_CHECKS) check-scan-shift-placed

# Every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks"

check-reset-x:
	python3 scripts/reset_x.py --out $(CHECKS_BUILD)/reset_x

check-scan-shift:
	python3 scripts/scan_shift.py --slice $(SIGNOFF_SLICE_OUT)/layout/final.v \
	  --top $(SIGNOFF_TOP_OUT)/layout/final.v --out $(CHECKS_BUILD)/scan_shift

# The same simulation on netlists written from the placed databases, where the chains are
# already stitched. It builds nothing.
PLACED_SLICE_DB := build/ldm_slice/5_place.odb
PLACED_TOP_DB := build/ldm_top/5_place.odb

check-scan-shift-placed:
	@mkdir -p $(CHECKS_BUILD)/placed
	env NETLIST_DB=$(PLACED_SLICE_DB) NETLIST_FILE=$(CHECKS_BUILD)/placed/ldm_slice.v \
	  $(OPENROAD) scripts/write_netlist.tcl
	env NETLIST_DB=$(PLACED_TOP_DB) NETLIST_FILE=$(CHECKS_BUILD)/placed/ldm_top.v \
	  $(OPENROAD) scripts/write_netlist.tcl
	python3 scripts/scan_shift.py --slice $(CHECKS_BUILD)/placed/ldm_slice.v \
	  --top $(CHECKS_BUILD)/placed/ldm_top.v --out $(CHECKS_BUILD)/scan_shift_placed

# Flat sessions read the Liberty files that sign-off reads: the flow's standard cells and the
# kit's SRAMs. The platform's copy of the 512x64 SRAM differs from the kit's only in one
# max_capacitance value written in farads.
FLAT_SRAMS := $(TOP_BANK_MACRO) $(SLICE_MACROS)
FLAT_LIBERTY := --liberty-slow $(STDCELL_LIB_SLOW) \
  $(foreach macro,$(FLAT_SRAMS),$(SRAM_KIT_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
  --liberty-fast $(STDCELL_LIB_FAST) \
  $(foreach macro,$(FLAT_SRAMS),$(SRAM_KIT_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
FLAT_TIMING_OUT := $(CHECKS_BUILD)/flat_timing
FLAT_TIMING_BAD := $(CHECKS_BUILD)/flat_timing_bad
CLOCK_REPORT_OUT := $(CHECKS_BUILD)/clock_report

.PHONY: check-flat-timing-bad

check-flat-timing:
	python3 scripts/flat_timing.py --top $(SIGNOFF_TOP_OUT) --slice $(SIGNOFF_SLICE_OUT) $(FLAT_LIBERTY) \
	  --out $(FLAT_TIMING_OUT)

check-clock-report:
	python3 scripts/clock_report.py --top $(SIGNOFF_TOP_OUT) --slice $(SIGNOFF_SLICE_OUT) $(FLAT_LIBERTY) \
	  --out $(CLOCK_REPORT_OUT)

# The scan net from bank 3's clear address register into u_slice2 is stitched without the
# slice's part. The check must fail with exit status 1, name that pin as missing and find the
# register's Q partly annotated.
check-flat-timing-bad:
	@mkdir -p $(FLAT_TIMING_BAD)
	@status=0; \
	python3 scripts/flat_timing.py --top $(SIGNOFF_TOP_OUT) --slice $(SIGNOFF_SLICE_OUT) $(FLAT_LIBERTY) \
	  --sessions func_fast --leave-out 'u_slice2:scan_in[1]' --out $(FLAT_TIMING_BAD) \
	  >$(FLAT_TIMING_BAD)/check.log 2>&1 || status=$$?; \
	cat $(FLAT_TIMING_BAD)/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "1 slice pins without the slice's parasitics (u_slice2:scan_in\[1\])" \
	    $(FLAT_TIMING_BAD)/check.log || ! grep -Eq "func fast: .* [1-9][0-9]* drivers partly annotated .*first u_bank3\.clear_address" \
	    $(FLAT_TIMING_BAD)/check.log; then \
	  echo "FAIL check-flat-timing-bad: exit status $$status, the left-out net was not reported"; \
	  exit 1; \
	fi
	@echo "PASS check-flat-timing-bad: the boundary net without the slice's parasitics failed the check"

check-hold-area:
	python3 scripts/hold_area.py --out $(CHECKS_BUILD)/hold_area

check-utilization:
	python3 scripts/utilization.py --target $(SLICE_UTILIZATION) --tolerance $(SLICE_UTILIZATION_TOLERANCE) \
	  --out $(CHECKS_BUILD)/utilization

check-tm2-spacing:
	$(or $(PYTHON_EXE),python3) scripts/tm2_spacing.py --out $(CHECKS_BUILD)/tm2_spacing

check-ir-sum:
	python3 scripts/ir_sum.py --top $(SIGNOFF_TOP_OUT)/report.json --slice $(SIGNOFF_SLICE_OUT)/report.json

check-bench-figures:
	python3 scripts/bench_figures.py --report $(SIGNOFF_TOP_OUT)/report.json

check-congestion:
	python3 scripts/congestion_map.py --db $(TOP_GLOBAL_ROUTE_DB) --out $(CHECKS_BUILD)/congestion \
	  --image $(CHECKS_BUILD)/congestion/ldm_top_congestion.png

# Top floorplan check, on the final top unless TOP_CHECK_DB names another database. The
# channel limit is the specification's, and the aspect ratio may stray 0.1 from its 1.6 to 1.
TOP_CHECK_DB ?= $(TOP_BUILD)/final.odb
TOP_CHECK_OUT ?= $(CHECKS_BUILD)/top_floorplan
TOP_CHANNEL_LIMIT := 50
TOP_ASPECT_RANGE := 1.5 1.7
export TOP_CHANNEL_LIMIT TOP_ASPECT_RANGE

.PHONY: top-check top-check-placed check-top-floorplan check-top-floorplan-bad

# $(1): database, $(2): folder of the log
top_check = mkdir -p $(2) && status=0 && \
  { env CHECK_DB=$(1) $(OPENROAD) flow/top/check_floorplan.tcl >$(2)/check.log 2>&1 || status=$$?; } && \
  grep -v '^\[INFO' $(2)/check.log

top-check:
	@$(call top_check,$(TOP_CHECK_DB),$(TOP_CHECK_OUT)); exit $$status

check-top-floorplan: top-check

# The top's floorplan against an abstract of the placed slice and the netlist of
# top-early-synth, for CI. Each build folder is its own, so no stage of the full flow reads
# them. The netlist is copied with its stamp, so the floorplan stage takes it as current and
# does not synthesize again. The placed slice has no timing model, and the floorplan needs
# none, so only the bank's Liberty is read.
TOP_PLACED := build/top_check
TOP_PLACED_FLOW := $(MAKE) --no-print-directory SLICE_VIEWS=$(TOP_PLACED)/slice_views \
  SLICE_VIEW_SOURCE=$(SLICE_BUILD)/5_place.odb TOP_SLICE_LIB_SLOW= TOP_SLICE_LIB_FAST=

# $(1): build folder, $(2): settings that differ from the flow's
top_placed_floorplan = mkdir -p $(1)/logs $(1)/reports && \
  cp -p $(TOP_BUILD)/1_synth.sha $(TOP_BUILD)/1_synth.v $(1) && \
  $(TOP_PLACED_FLOW) TOP_BUILD=$(1) $(2) $(1)/2_floorplan.odb

top-check-placed: $(SLICE_BUILD)/5_place.odb $(TOP_BUILD)/1_synth.v
	$(call top_placed_floorplan,$(TOP_PLACED)/ldm_top)
	@$(call top_check,$(TOP_PLACED)/ldm_top/2_floorplan.odb,$(TOP_PLACED)/ldm_top); exit $$status

# The same floorplan with a 60 um channel. The check must fail with exit status 1 on the
# channel width and on nothing else.
TOP_PLACED_BAD := $(TOP_PLACED)/ldm_top_bad

check-top-floorplan-bad: $(SLICE_BUILD)/5_place.odb $(TOP_BUILD)/1_synth.v
	$(call top_placed_floorplan,$(TOP_PLACED_BAD),TOP_CHANNEL=60)
	@$(call top_check,$(TOP_PLACED_BAD)/2_floorplan.odb,$(TOP_PLACED_BAD)); \
	failed=$$(grep '^FAIL' $(TOP_PLACED_BAD)/check.log | cut -d: -f1 | tr '\n' ' '); \
	if [ $$status -ne 1 ] || [ "$$failed" != "FAIL channel_width " ]; then \
	  echo "FAIL check-top-floorplan-bad: exit status $$status, failed rules: $$failed"; \
	  exit 1; \
	fi
	@echo "PASS check-top-floorplan-bad: the 60 um channel failed the check, and nothing else did"
