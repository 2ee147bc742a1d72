# ldm_top flow settings and stages, and the slice views that the top reads

TOP_BUILD := build/ldm_top
SLICE_VIEWS := $(SLICE_BUILD)/views
export TOP_BUILD

# The configuration SRAM is in the kit's SRAM library only, not in the flow's platform folder
SRAM_KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_BANK_MACRO := RM_IHPSG13_1P_512x32_c2_bm_bist
TOP_BANK_LEF := $(SRAM_KIT_DIR)/lef/$(TOP_BANK_MACRO).lef
TOP_BANK_LIB_SLOW := $(SRAM_KIT_DIR)/lib/$(TOP_BANK_MACRO)_slow_1p08V_125C.lib
TOP_BANK_LIB_FAST := $(SRAM_KIT_DIR)/lib/$(TOP_BANK_MACRO)_fast_1p32V_m55C.lib
export TOP_BANK_MACRO

# Slice views, written from the routed slice by the rules at the end of this file
TOP_SLICE_LEF := $(SLICE_VIEWS)/ldm_slice.lef
TOP_SLICE_LIB_SLOW := $(SLICE_VIEWS)/ldm_slice_slow.lib
TOP_SLICE_LIB_FAST := $(SLICE_VIEWS)/ldm_slice_fast.lib

TOP_MACRO_LEFS := $(TOP_BANK_LEF) $(TOP_SLICE_LEF)
TOP_MACRO_LIBS_SLOW := $(TOP_BANK_LIB_SLOW) $(TOP_SLICE_LIB_SLOW)
TOP_MACRO_LIBS_FAST := $(TOP_BANK_LIB_FAST) $(TOP_SLICE_LIB_FAST)
export TOP_MACRO_LEFS

# The flow reads the functional SDC, whose scan_en and test_mode are free, so shift paths are
# repaired too. Sign-off reads both modes from signoff/ldm_top.toml.
TOP_SDC_FUNC := constraints/ldm_top.func.sdc
export TOP_SDC_FUNC

TOP_CORNERS := slow
TOP_ENV := env CORNERS='$(TOP_CORNERS)' MACRO_LIBS_SLOW='$(TOP_MACRO_LIBS_SLOW)' \
  MACRO_LIBS_FAST='$(TOP_MACRO_LIBS_FAST)'

# Synthesis: the slice is a black box and elaborates its ports only
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_PERIOD_NS := 8.57
TOP_MACRO_LIBS := $(TOP_BANK_LIB_SLOW) $(call macro_lib_slow,RM_IHPSG13_1P_512x64_c2_bm_bist)
export TOP_RTL TOP_PERIOD_NS TOP_MACRO_LIBS
TOP_SYNTH_SETTINGS := STDCELL_LIB_SLOW TOP_MACRO_LIBS TOP_PERIOD_NS DONT_USE_CELLS

# Floorplan: die about 3,980 by 2,460 um from the slice outline, a 700 um spine and a 50 um channel
TOP_SPINE_WIDTH := 700.32
TOP_CHANNEL := 50
TOP_EDGE := 40
TOP_MACRO_HALO := 10
TOP_BANK_CLEARANCE := 10
TOP_BANK_INSET := 2.88
TOP_MIN_LANE := 280
TOP_MIN_LAYER := Metal2
TOP_MAX_LAYER := TopMetal1
TOP_CHANNEL_BLOCKED_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
export TOP_SPINE_WIDTH TOP_CHANNEL TOP_EDGE TOP_MACRO_HALO TOP_BANK_CLEARANCE TOP_BANK_INSET
export TOP_MIN_LANE TOP_MIN_LAYER TOP_MAX_LAYER TOP_CHANNEL_BLOCKED_LAYERS
TOP_FLOORPLAN_SETTINGS := TECH_LEF STDCELL_LEF TOP_MACRO_LEFS TOP_SPINE_WIDTH TOP_CHANNEL TOP_EDGE \
  TOP_MACRO_HALO TOP_BANK_CLEARANCE TOP_BANK_INSET TOP_MIN_LANE TOP_MIN_LAYER TOP_MAX_LAYER \
  TOP_CHANNEL_BLOCKED_LAYERS

# Scan: eight chains, each through a share of the top's flops and then one slice chain
TOP_SCAN_CHAINS := 8
export TOP_SCAN_CHAINS
TOP_SCAN_SETTINGS := TOP_CORNERS

# Power grid: TopMetal2 straps across the die, TopMetal1 straps in the spine, Metal5 over the banks
TOP_TM2_WIDTH := 10.0
TOP_TM2_PITCH := 60.0
TOP_TM1_WIDTH := 4.0
TOP_TM1_PITCH := 60.0
TOP_SRAM_STRAP_WIDTH := 2.0
TOP_SRAM_STRAP_PITCH := 12.0
export TOP_TM2_WIDTH TOP_TM2_PITCH TOP_TM1_WIDTH TOP_TM1_PITCH TOP_SRAM_STRAP_WIDTH TOP_SRAM_STRAP_PITCH
TOP_PDN_SETTINGS := TOP_TM2_WIDTH TOP_TM2_PITCH TOP_TM1_WIDTH TOP_TM1_PITCH TOP_SRAM_STRAP_WIDTH \
  TOP_SRAM_STRAP_PITCH

# Placement
TOP_PLACE_DENSITY := 0.60
TOP_CELL_PAD := 1
TOP_SETUP_MARGIN := 0.1
TOP_MAX_SLEW := 1.5
export TOP_PLACE_DENSITY TOP_CELL_PAD TOP_SETUP_MARGIN TOP_MAX_SLEW
TOP_PLACE_SETTINGS := TOP_CORNERS TOP_MACRO_LIBS_SLOW TOP_PLACE_DENSITY TOP_CELL_PAD TOP_SETUP_MARGIN \
  TOP_MAX_SLEW TOP_SCAN_CHAINS DONT_USE_CELLS

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-early top-early-synth top-images top-times \
  slice-views clean-top

$(TOP_BUILD):
	@mkdir -p $@/logs $@/reports

# Top stages

$(TOP_BUILD)/1_synth.sha: FORCE | $(TOP_BUILD)
	@$(call stamp,$(TOP_SYNTH_SETTINGS)) $@ $(TOP_RTL) flow/top/1_synth.tcl flow/common/synth_summary.py

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.sha
	$(RUN) $(TOP_BUILD)/logs/1_synth.log $(YOSYS) flow/top/1_synth.tcl
	python3 flow/common/synth_summary.py $(addprefix $(TOP_BUILD)/reports/1_synth_stat,.json _cells.json \
	  _unbuffered.json) | tee $(TOP_BUILD)/reports/1_synth_summary.txt

$(TOP_BUILD)/2_floorplan.sha: $(TOP_BUILD)/1_synth.v $(TOP_SLICE_LEF) FORCE
	@$(call stamp,$(TOP_FLOORPLAN_SETTINGS)) $@ $(TOP_BUILD)/1_synth.v $(TOP_SLICE_LEF) \
	  flow/top/2_floorplan.tcl flow/top/pins.tcl flow/common/liberty.tcl

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.sha
	$(RUN) $(TOP_BUILD)/logs/2_floorplan.log $(TOP_ENV) $(OPENROAD) flow/top/2_floorplan.tcl

$(TOP_BUILD)/3_scan.sha: $(TOP_BUILD)/2_floorplan.odb FORCE
	@$(call stamp,$(TOP_SCAN_SETTINGS)) $@ $< flow/top/3_scan.tcl flow/common/liberty.tcl

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/3_scan.sha
	$(RUN) $(TOP_BUILD)/logs/3_scan.log $(TOP_ENV) $(OPENROAD) flow/top/3_scan.tcl

$(TOP_BUILD)/4_pdn.sha: $(TOP_BUILD)/3_scan.odb FORCE
	@$(call stamp,$(TOP_PDN_SETTINGS)) $@ $< flow/top/4_pdn.tcl flow/common/liberty.tcl

$(TOP_BUILD)/4_pdn.odb: $(TOP_BUILD)/4_pdn.sha
	$(RUN) $(TOP_BUILD)/logs/4_pdn.log $(TOP_ENV) $(OPENROAD) flow/top/4_pdn.tcl

$(TOP_BUILD)/5_place.sha: $(TOP_BUILD)/4_pdn.odb $(TOP_SLICE_LIB_SLOW) FORCE
	@$(call stamp,$(TOP_PLACE_SETTINGS)) $@ $< $(TOP_SLICE_LIB_SLOW) $(TOP_SDC_FUNC) \
	  flow/top/5_place.tcl flow/top/scan_chains.tcl flow/top/register_loads.tcl \
	  flow/common/liberty.tcl flow/common/timing_report.tcl $(PLATFORM_DIR)/setRC.tcl

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/5_place.sha
	$(RUN) $(TOP_BUILD)/logs/5_place.log $(TOP_ENV) $(OPENROAD) flow/top/5_place.tcl

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-scan: $(TOP_BUILD)/3_scan.odb
top-pdn: $(TOP_BUILD)/4_pdn.odb
top-place: $(TOP_BUILD)/5_place.odb

# Pictures of the floorplan and the placed top

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb flow/top/image.tcl
	$(RUN) $(TOP_BUILD)/logs/$*_image.log env IMAGE_DB=$< IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/top/image.tcl

top-images: $(TOP_BUILD)/2_floorplan.png $(TOP_BUILD)/5_place.png

# Early sign-off of the placed top's constraints

top-early: $(TOP_BUILD)/5_place.odb
	signoff run signoff/ldm_top.toml -j $(THREADS) --early $< --out build/signoff/ldm_top.early

# The same on the synthesized netlist, which needs no slice views
top-early-synth: $(TOP_BUILD)/1_synth.v
	signoff run signoff/ldm_top.toml -j $(THREADS) --early $< --out build/signoff/ldm_top.early_synth

top-times:
	@cat $(TOP_BUILD)/logs/*.time

clean-top:
	rm -rf $(TOP_BUILD)

# Slice views, from the routed slice and its extracted parasitics. The abstract covers every
# layer that the slice uses, and each timing model is written in a session of its own corner.

SLICE_VIEW_SOURCE := $(SLICE_BUILD)/final.odb
SLICE_VIEW_ENV = env SLICE_VIEW_SOURCE=$(SLICE_VIEW_SOURCE) SLICE_VIEW_SPEF=$(SLICE_BUILD)/final.spef \
  SLICE_VIEW_SDC=$(SLICE_SDC_FUNC) \
  MACRO_LIBS_SLOW='$(SLICE_MACRO_LIBS_SLOW)' MACRO_LIBS_FAST='$(SLICE_MACRO_LIBS_FAST)' \
  MACRO_LIBS_TYP='$(foreach macro,$(SLICE_MACROS),$(call macro_lib_typ,$(macro)))'

$(SLICE_VIEWS):
	@mkdir -p $@/logs

$(SLICE_VIEWS)/ldm_slice.lef: $(SLICE_VIEW_SOURCE) flow/top/slice_views.tcl | $(SLICE_VIEWS)
	$(RUN) $(SLICE_VIEWS)/logs/ldm_slice_lef.log $(SLICE_VIEW_ENV) SLICE_VIEW=lef \
	  SLICE_VIEW_FILE=$@ $(OPENROAD) flow/top/slice_views.tcl

$(SLICE_VIEWS)/ldm_slice_%.lib: $(SLICE_VIEW_SOURCE) $(SLICE_SDC_FUNC) flow/top/slice_views.tcl \
  $(SLICE_MACRO_LIBS_SLOW) $(SLICE_MACRO_LIBS_FAST) | $(SLICE_VIEWS)
	$(RUN) $(SLICE_VIEWS)/logs/ldm_slice_$*.log $(SLICE_VIEW_ENV) SLICE_VIEW=$* \
	  SLICE_VIEW_FILE=$@ $(OPENROAD) flow/top/slice_views.tcl

slice-views: $(SLICE_VIEWS)/ldm_slice.lef $(SLICE_VIEWS)/ldm_slice_slow.lib \
  $(SLICE_VIEWS)/ldm_slice_typ.lib $(SLICE_VIEWS)/ldm_slice_fast.lib
