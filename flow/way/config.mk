# Way partition flow settings

WAY_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(WAY_FLOW_DIR)/../..)
WAY_BUILD ?= $(PROJECT_DIR)/build/emt_way

# Design
export PLATFORM = asap7
export DESIGN_NAME = emt_way
export DESIGN_NICKNAME = emt_way

# Synthesis
export SYNTH_NETLIST_FILES = $(WAY_BUILD)/synth/emt_way.v
export SDC_FILE = $(PROJECT_DIR)/constraints/emt_way.func.sdc

# Libraries and corners
# The first threshold gives taps, ties and fill. Synthesis mixes all three.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The flow starts from a 108 um square, which floorplan.tcl sizes again from
# the netlist. The memories, pins and taps are set by the scripts below, and
# the halo keeps four rows and 20 sites clear around each memory.
export DIE_AREA = 0 0 108 108
export CORE_AREA = 1.08 1.08 106.92 106.92
export FOOTPRINT_TCL = $(WAY_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(WAY_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(WAY_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(WAY_FLOW_DIR)/taps.tcl
export PDN_TCL = $(WAY_FLOW_DIR)/pdn.tcl
export PRE_FLOORPLAN_TCL = $(WAY_FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(WAY_FLOW_DIR)/scan_swap.tcl
export POST_PDN_TCL = $(WAY_FLOW_DIR)/save_floorplan.tcl

# Spare cells
# Clusters go to fixed places in the columns and the strip before placement,
# in the threshold flavour that most of the logic uses.
export SPARE_VT = R
export SPARE_PITCH = 15

# Routing layers
# M1 carries the cell pins and rails, so signals route from M2. Nothing of
# the partition lies above M6.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# Global placement is not timing driven. With the net weights of timing-driven
# placement the partition's cells spread, up the side columns as well, and
# took 32% more wire than placement by wire length alone; the repair after
# placement then bought the speed back with buffers, and the partition used
# 0.3 mW more on the workload (run emt_way-route-6).
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# The hash's XOR trees sit beside the pin column, and with the pipeline's
# clock gates one M3 edge among them ran a track over at 0.62 (run
# emt_way-route-3e); 0.60 spreads them.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(WAY_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(WAY_FLOW_DIR)/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(WAY_FLOW_DIR)/save_place.tcl

# Wire estimates
# The clock tree is estimated on M5, where it is routed, in place of the
# platform's clock value.
export LAYER_PARASITICS_FILE = $(WAY_FLOW_DIR)/wire_rc.tcl

# Clock tree
# The tree builder sizes its buffers by load from four sizes. With BUFx12
# alone, most leaves drove 12 to 24 flops with a cell twice the size they
# needed, and the 238 buffers used 1.15 mW of the 1.2 GHz partition's power
# on the workload; sized by load, the partition used 0.29 mW less (run
# emt_way-route-7). WAY_CLOCK_BUFFERS, if set, names the sizes instead, and
# WAY_CLOCK_PIN_BUFFER = 1 leaves the root where its branches balance, driven
# from a buffer beside the clock pin, in place of moving the root there. The
# 1.3 GHz grade sets both (flow/grade_1300.mk). The memories' clock pins are
# taken off before the tree and hung on it afterwards, ahead of the flops
# that drive them.
WAY_CLOCK_BUFFERS ?=
WAY_CLOCK_SIZES := $(or $(WAY_CLOCK_BUFFERS),BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R)
export WAY_CLOCK_PIN_BUFFER ?= 0
export CTS_ARGS = -buf_list {$(WAY_CLOCK_SIZES)} -root_buf BUFx12_ASAP7_75t_R \
	-sink_clustering_size 24 -max_skew 25 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(WAY_FLOW_DIR)/clock_detach.tcl
export POST_CTS_TCL = $(WAY_FLOW_DIR)/clock_attach.tcl
export MEMORY_CLOCK_ADVANCE = 40

# The input registers' gate stays where the tree builder put it. They take
# the port inputs and launch the memories' inputs, so a delay in front of
# their gate would take from the input budget and move the memories'
# advance with them.
export WAY_UNBALANCED_GATES = ^u_input_gate\.
export WAY_FLOW_SDC ?= $(WAY_BUILD)/constraints/emt_way.flow.sdc

# Timing repair after the tree
# Hold is repaired with a margin for the flat timing at the top, which read
# a few picoseconds worse than the partition alone.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 5

# Routing
# The clock runs on M4 to M6, away from the crowded lower layers. The layer
# settings are read with the floorplan and kept in the database.
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(WAY_FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(WAY_FLOW_DIR)/route_check.tcl

# Power recovery on the global route
# The floors are derived in the specification, section Sizes and margins.
# Buffers of placement and timing repair may go, the hold buffers stay.
export RECOVER_TCL = $(PROJECT_DIR)/flow/recover.tcl
export RECOVER_SETUP_FLOOR = 40
export RECOVER_HOLD_FLOOR = 30
export RECOVER_MAX_SLEW = 160
export RECOVER_BUFFERS = ^(rebuffer|split|load_slew|max_length|wire)[0-9]
export RECOVER_TREE_PORTS = core_rst_n scan_en
export RECOVER_KEEP_TO =
export RECOVER_KEEP_FROM =
export ROUTE_SETUP_FLOOR = -15
export POST_DETAIL_ROUTE_TCL = $(WAY_FLOW_DIR)/save_route.tcl

# Finishing
export POST_FINAL_REPORT_TCL = $(WAY_FLOW_DIR)/final_timing.tcl
export GDS_ALLOW_EMPTY = fakeram.*
