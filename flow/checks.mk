# The project's own checks beside sign-off, on each level's sign-off output and final layout

SIGNOFF_SLICE_OUT := build/signoff/ldm_slice
SIGNOFF_TOP_OUT := build/signoff/ldm_top
TOP_GLOBAL_ROUTE_DB := build/ldm_top/7_global_route.odb
CHECKS_BUILD := build/checks

OWN_CHECKS := check-reset-x check-scan-shift check-flat-timing check-clock-report check-hold-area \
  check-utilization check-tm2-spacing check-ir-sum check-congestion check-bench-figures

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
