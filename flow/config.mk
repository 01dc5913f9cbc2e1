# Lodwar-MCS on ASAP7, closed flat at SS

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = lodwar_mcs
export DESIGN_NICKNAME = lodwar_mcs
export PLATFORM = asap7

# Sources
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/lodwar_mcs_pkg.sv \
                        $(filter-out %/lodwar_mcs_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/lodwar_mcs_flow.sdc
export LODWAR_SDC = $(SDC_FILE)
export LODWAR_CONSTRAINTS = $(PROJECT_DIR)/constraints

# SRAM views, typical only
MACRO_NAMES = fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners: synthesis maps at the slow corner, repair sees both
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Vt: the first flavour gives flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The speed script ran past 45 minutes on this netlist and the area script maps in about ten,
# still for delay (map -B 0.9). Its buffers come out at floorplan, and repair_design puts back
# what placement needs, because the floorplan's own timing repair is too slow at this size.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_clock_gate.tcl

# DONT_USE_CELLS goes on make's command line in flow/flow.mk, with DFFHQx4 added
# because it has no scan twin

# Floorplan: die and core come from flow/floorplan.tcl, sized from the netlist
export LODWAR_UTILIZATION = 47
export LODWAR_ASPECT = 1.5
export LODWAR_CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl

# Flops that stay off the scan chains: reset and crossing synchronizers
export LODWAR_SCAN_EXCLUDE = _sync|_reset[.]

# Every third M7 track from the die's west edge (index 0, 3, 6 and so on) belongs to the top level
export LODWAR_M7_RESERVED_PHASE = 0

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export LODWAR_MACRO_REGION = 75.0
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# Placement.
# At a density of 0.62 the placer packed the logic into the centre, where global routing used up
# to 94% of a tile, while the west columns stood at 20 to 50% (r09), and detailed routing crawled
# through the packed tiles. The cells and taps fill about 46% of the core left beside the macros,
# so 0.52 spreads the logic nearly evenly and keeps a little room for the placer to cluster.
export PLACE_DENSITY = 0.52
export GPL_TIMING_DRIVEN = 1

# The placer's routability mode spent 35 of 42 minutes on the first full netlist in rounds that
# it reverted, chasing its own estimate of 1.16, while global routing of that placement used 39%
# of the resources with no overflow. It is off, and congestion is read from global routing.
export GPL_ROUTABILITY_DRIVEN = 0

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Leaf clusters of at most 12 sinks within 25 um. On the r08 placement the builder's own choice
# (30 sinks, 50 um) spread the registers' clock arrival at SS from 364 to 472 ps; these give 368
# to 448 ps.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 25
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# Setup repair after the tree and after global routing aims 20 ps past zero. With the raised
# wire capacitance, r12's netlist still read its worst path 48 ps better on estimates than on
# extraction, because long nets route longer than their estimate.
export SETUP_SLACK_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_groute.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl
