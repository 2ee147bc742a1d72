# IHP SG13G2 views, read in place from the flow's platform folder

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export PLATFORM_DIR

TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STDCELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STDCELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export TECH_LEF STDCELL_LEF STDCELL_LIB_SLOW STDCELL_LIB_FAST STDCELL_LIB_TYP

# SRAM views by macro name
macro_lef = $(PLATFORM_DIR)/lef/$(1).lef
macro_lib_slow = $(PLATFORM_DIR)/lib/$(1)_slow_1p08V_125C.lib
macro_lib_fast = $(PLATFORM_DIR)/lib/$(1)_fast_1p32V_m55C.lib
macro_lib_typ = $(PLATFORM_DIR)/lib/$(1)_typ_1p20V_25C.lib

# Clock gates and the dual-output flop stay out of mapping and repair, as in the platform
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export DONT_USE_CELLS
