export DESIGN_NAME = skua_apm
export PLATFORM = asap7

export BLOCK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)

# design
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/skua_apm_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/skua_apm_func.sdc
export BLOCK_SDC_FILE = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# corners and threshold voltages
# LVT comes first so that flops and clock buffers are LVT. the memories have a typical view only,
# which serves both corners under the larger derate in the constraints
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# the kit's adder cells and the untimed abc pass ahead of the timed mapping gave slower logic on
# this kit at this size, so the timed abc maps everything
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/synth.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/pdn_check.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/stitch.tcl
export POST_RESIZE_TCL = $(BLOCK_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place_report.tcl

# clock tree
# a tree of the largest buffers on the upper layers keeps insertion low. without level balancing
# the registers behind the 65 clock gates came up to 250 ps after the free ones, which took 9,300
# hold buffers. timing is repaired in the stage's own hook, once the memories are on the tree and
# the port budgets follow it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/pre_clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 10

# routing and final report
# the detailed route's own settings are kept in route.mk, so that a change there redoes the detailed
# route and not the stages before it (flow/stale_stages.sh)
include $(BLOCK_DIR)/route.mk
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route_repair.tcl
