# fulmar_rzf flow settings

export PLATFORM = asap7
export DESIGN_NAME = fulmar_rzf
export DESIGN_NICKNAME = fulmar_rzf
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources in the order of design.json
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))" 2>/dev/null))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# Give ABC the period less clock-to-output, setup, uncertainty, derate and
# about 150 ps of wire, since it sees none of them
export ABC_CLOCK_PERIOD_IN_PS = 650

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Vt: the first flavour gives flops and clock buffers; repair may add the others
export ASAP7_USE_VT = LVT
export REPAIR_VT = LVT SLVT

# Synthesis for speed: no full-adder map, ABC once with the speed script
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Keep DFFHQx4 out, since it has no scan twin; the platform sets this list
# with '=', so the Makefile passes it on make's command line as well
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export NUM_CORES = 8

# Floorplan
export CORE_UTILIZATION = 54
export CORE_WIDTH_OVER_HEIGHT = 1.4
export KEEP_OUT_UM = 15
export MACRO_HALO_UM = 2
export TAP_DISTANCE_UM = 25

# Placement and routing
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SETUP_SLACK_MARGIN = 0
