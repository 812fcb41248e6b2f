# psi flow settings

export PSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PSI_SCRIPTS = $(PSI_ROOT)/flow/scripts

# Design and platform
export DESIGN_NAME = psi
export DESIGN_NICKNAME = psi
export PLATFORM = ihp-sg13g2

# The flow reads only the run-time platform copy, which has no withdrawn SRAM shape
export PLATFORM_DIR = $(PSI_ROOT)/build/platform/ihp-sg13g2

# Machine
export NUM_CORES = 8
export OR_SEED = 1031

# SRAM views
# They come from the copy of the kit's SRAM library, as in sign-off. The platform's own
# Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, which stops repair_design (RSZ-0169).
PSI_SRAM_DIR = $(PSI_ROOT)/build/platform/sg13g2_sram
PSI_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist \
            RM_IHPSG13_1P_256x64_c2_bm_bist \
            RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(PSI_SRAMS),$(PSI_SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(PSI_SRAMS),$(PSI_SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(PSI_SRAMS),$(PSI_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(PSI_SRAMS),$(PSI_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(PSI_SRAMS),$(PSI_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# Constraints
# The flow leaves scan_en free, so that shift paths get hold repair too.
export SDC_FILE ?= $(PSI_ROOT)/flow/sdc/psi_func.sdc
export PSI_SDC_FILE = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# Synthesis
# ABC maps against the slow corner, where setup is signed off.
ifeq ($(origin VERILOG_FILES),undefined)
  export VERILOG_FILES := $(addprefix $(PSI_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PSI_ROOT)/design.json))
endif
export SYNTH_HDL_FRONTEND = slang
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ABC_AREA = 0
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The core holds 1,064,000 um2 of cells after scan and 1,135,500 um2 of SRAMs at 53%, so it
# is 4,940 sites by 463 rows (2,371.20 x 1,750.14 um), and the die is 4:3. Rows start on
# multiples of 3.78 um from the die origin. A bottom edge at 30.24 um puts the top of the
# leaf SRAM flush with it 0.78 um above a multiple of 6.9 um, where its pins face the
# channel rows.
export DIE_AREA = 0 0 2386.56 1787.94
export CORE_AREA = 7.68 30.24 2378.88 1780.38
export MAKE_TRACKS = $(PSI_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(PSI_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PSI_SCAN ?= 1
export POST_FLOORPLAN_TCL = $(PSI_SCRIPTS)/post_floorplan.tcl
export TAPCELL_TCL = $(PSI_SCRIPTS)/tapcell.tcl
export IO_CONSTRAINTS = $(PSI_SCRIPTS)/pins.tcl
export PDN_TCL = $(PSI_SCRIPTS)/pdn.tcl

# Placement
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PSI_SCRIPTS)/post_global_place.tcl

# Clock tree
# Liberty's fanout limit of 8 binds the tree, and repair after the tree is done in
# POST_CTS_TCL once the port budgets can follow the built tree.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PSI_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(PSI_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PSI_SCRIPTS)/pre_global_route.tcl

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
