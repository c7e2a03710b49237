# Blackfish-VPC flow settings

export DESIGN_NAME = vpc
export DESIGN_NICKNAME = vpc
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
VPC_FLOW_DIR = $(PROJECT_DIR)/flow/vpc
VPC_LIB_DIR = $(PROJECT_DIR)/flow/lib
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
LANES ?= 2

# Synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/constraints/vpc_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
# Booth encoding halves the partial products of the transform's multipliers.
export SYNTH_ARGS = -noabc -booth

# Keep each unit as a hierarchy and flatten everything else, so that every cell
# carries its unit's name and vpc_smallprim keeps its ports for the late change
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000
export SYNTH_CANONICALIZE_TCL = $(VPC_LIB_DIR)/synth_keep.tcl
export KEEP_UNITS = vpc_vtx_queue vpc_idx_queue vpc_xform vpc_vbuf vpc_assembly \
  vpc_cull_lane vpc_smallprim vpc_out_pack vpc_release vpc_clip_queue vpc_regs vpc_cfg_cdc
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# The reciprocal's segment tables are constants of up to 4,992 bits, which
# synthesis maps to logic rather than to flops.
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
export PRE_FLOORPLAN_TCL = $(VPC_LIB_DIR)/outline.tcl
export FOOTPRINT_TCL = $(VPC_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(VPC_LIB_DIR)/scan_swap.tcl
export CORE_UTILIZATION_TARGET = 0.46
# Core height fixed at RTL freeze (release 1.0's netlist at 46%: 280.80 x 140.40 um)
export VPC_CORE_HEIGHT = 140.40
export CORE_WIDTH_TO_HEIGHT = 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Size each small-primitive region for the four-sample test: its trial synthesis
# came to 183.7 um2 against 142.5 um2 for the pixel-center test (1.29 times). The
# factor set here, 1.45, is about 12% over 1.29, room for the change growing in
# the ECO.
export SMALLPRIM_PADDING = 1.45
export PDN_TCL = $(VPC_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(VPC_FLOW_DIR)/place.tcl
export VPC_LIB_DIR
export PRE_DETAIL_PLACE_TCL = $(VPC_FLOW_DIR)/place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(VPC_FLOW_DIR)/place_detail.tcl

# Both corners in every stage after synthesis, so that timing repair sees hold at
# the fast corner; the register files have one view, used at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree, routing and the final stages
include $(VPC_FLOW_DIR)/backend.mk
