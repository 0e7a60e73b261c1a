# Slice top settings

SLICE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_FLOW := $(SLICE_ROOT)/flow/slice

export DESIGN_NAME     = emt_slice
export DESIGN_NICKNAME = emt_slice
export PLATFORM        = asap7

# Netlist and constraints
# The layout is timed on the functional constraints with scan_en left free,
# so that the shift paths get hold repair as well, and with scan_en bounded
# from its pin (constraints/emt_slice.layout.sdc).
export SYNTH_NETLIST_FILES ?= $(SLICE_ROOT)/build/emt_slice/synth/emt_slice.v
export SLICE_FLOW_SDC ?= $(SLICE_ROOT)/build/emt_slice/constraints/emt_slice.flow.sdc
export SDC_FILE = $(SLICE_FLOW_SDC)

# Libraries and corners
export ASAP7_USE_VT  = RVT LVT SLVT
export CORNER        = WC
export CORNERS       = slow fast

# Way partition views
SLICE_WAY_VIEWS ?= $(SLICE_ROOT)/build/handoff/emt_way
export SLICE_WAY_LEF      ?= $(SLICE_WAY_VIEWS)/emt_way.lef
export SLICE_WAY_LIB_SLOW ?= $(SLICE_WAY_VIEWS)/emt_way_slow.lib
export SLICE_WAY_LIB_FAST ?= $(SLICE_WAY_VIEWS)/emt_way_fast.lib

# Macro views
REGFILES = fakeregfile_128x64 fakeregfile_64x64
SLICE_REGFILE_LEF_DIR ?= $(SLICE_ROOT)/build/emt_slice/lef
export ADDITIONAL_LEFS = $(SLICE_WAY_LEF) $(foreach m,$(REGFILES),$(SLICE_REGFILE_LEF_DIR)/$(m).lef)
REGFILE_LIBS = $(foreach m,$(REGFILES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGFILE_LIBS) $(SLICE_WAY_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGFILE_LIBS) $(SLICE_WAY_LIB_FAST)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The L is five squares. Two sides hold the pin margin under A, two
# partitions, the channel between them and a 1.08 um top margin, and a side is
# rounded up to 0.54 um so that rows and sites fit. Margin and channel are
# 10.8 um, the largest multiple of 2.16 um (rows and M4 tracks) within 12 um.
export CHANNEL    = 10.8
export PIN_MARGIN = 10.8
SLICE_WAY_SIZE := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(SLICE_WAY_LEF) 2>/dev/null)
export SQUARE := $(shell awk -v p=$(if $(SLICE_WAY_SIZE),$(SLICE_WAY_SIZE),108) -v c=$(CHANNEL) \
  'BEGIN { n = int((p + c + 0.54) / 0.54); if (n * 0.54 < p + c + 0.539) n++; printf "%.2f", n * 0.54 }')
export DIE_AREA := $(shell awk -v s=$(SQUARE) \
  'BEGIN { printf "0 0 %.2f 0 %.2f %.2f %.2f %.2f %.2f %.2f 0 %.2f", 3*s, 3*s, s, 2*s, s, 2*s, 2*s, 2*s }')

# The database holds the L as a polygon die, so the notch has no rows, cells
# or pins without any blockage. Rows stop two rows below the notch, so that no
# rail runs along its edge.
export CORE_AREA := $(shell awk -v s=$(SQUARE) \
  'BEGIN { printf "0 0 %.2f 0 %.2f %.2f %.2f %.2f %.2f %.2f 0 %.2f", 3*s, 3*s, s-0.54, 2*s, s-0.54, 2*s, 2*s, 2*s }')

# Partitions and memories
# The halo keeps eight rows and 40 sites clear around each macro.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
# The macro placer's halo (um) becomes a soft blockage around every macro
# that global placement keeps off, the platform's 10 um unless a grade sets
# another.
SLICE_MACRO_HALO ?= 10
export MACRO_PLACE_HALO = $(SLICE_MACRO_HALO) $(SLICE_MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl

# Routing layers
# M1 carries the cell pins and rails, so signals route from M2. M8 and M9
# carry the supply alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins
export IO_PLACER_H        = M4 M6
export IO_PLACER_V        = M5 M7
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW)/pins.tcl

# Scan flops
# Flops are swapped as in the partition, and chains are stitched after
# global placement.
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_swap.tcl

# Power grid
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/finish_floorplan.tcl

# Spare cells
# Clusters go to fixed places in the hub before placement, clear of the
# channels, the register files and the clock trunk's path.
export SPARE_VT = R
export SPARE_PITCH = 15
export SPARE_TRUNK_CORRIDOR = 5

# Placement
export PLACE_DENSITY      = 0.55
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(SLICE_FLOW)/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/save_place.tcl

# Wire estimates
export LAYER_PARASITICS_FILE = $(SLICE_FLOW)/wire_rc.tcl

# Clock tree
# The trunk, arms and the branch's delay line are built by script, and the
# tree builder works only on the leaf nets below them. The delay line starts
# at eight buffers and is sized again once the tree stands.
export SLICE_WAY_LATENCY ?= $(SLICE_ROOT)/build/emt_way/clock_latency.csv
# The partition captures its inputs in *_q registers and drives its outputs
# from res_* and evt_* registers.
export SLICE_WAY_PORT_REGISTERS = ^(\w+_q|res_\w+|evt_\w+)\W
# Wire values of the trunk for the estimates (kohm and fF a micron), read
# off the extracted arms of the routed top (112 um on M6 and M7 with their
# vias, 1.56 kohm and 13.2 fF).
export SLICE_TRUNK_WIRE_RC = 0.0139 0.118
export PRE_CTS_TCL = $(SLICE_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/clock_finish.tcl
export SLICE_CTS_ARGS = -buf_list BUFx12_ASAP7_75t_R -root_buf BUFx12_ASAP7_75t_R \
  -sink_clustering_size 24 -max_skew 25
export CLOCK_DELAY_BUFFERS = 8
# A grade may fix the trunk cells at the root in slots of a reserved area,
# blocked to placement from the floorplan on, with a margin of one global
# route gcell (0.57 um) around the slots.
export CLOCK_ROOT_AREA = 0
export CLOCK_ROOT_MARGIN = 0.57
export MEMORY_CLOCK_ADVANCE = 40
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair after the tree
# Most hold repair falls on the scan links, so the margin is kept small to
# hold the buffers under a tenth of the cell area.
export HOLD_SLACK_MARGIN = 4
export SETUP_SLACK_MARGIN = 5

# Routing
# The clock runs on M4 to M7, away from the crowded lower layers.
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(SLICE_FLOW)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/route_check.tcl

# Power recovery on the global route
# The floors are derived in the specification, section Sizes and margins.
# Besides the ports, the cells between the partitions' pins and the top's
# registers and the overflow bank's short paths into its result registers
# stay as built.
export RECOVER_TCL = $(SLICE_ROOT)/flow/recover.tcl
export RECOVER_SETUP_FLOOR = 40
export RECOVER_HOLD_FLOOR = 30
export RECOVER_MAX_SLEW = 160
export RECOVER_BUFFERS = ^(rebuffer|split|load_slew|max_length|wire)[0-9]
export RECOVER_TREE_PORTS = core_rst_n reg_rst_n scan_en
export RECOVER_KEEP_TO = u_way*/lkp_* u_way*/upd_* u_way*/way_id* u_way*/scan_in* u_way*/core_rst_n \
	u_overflow_bank.data?*/D u_overflow_bank.hit?*/D
export RECOVER_KEEP_FROM = u_way*/res_* u_way*/evt_* u_way*/scan_out*
export ROUTE_SETUP_FLOOR = -15
export PRE_DETAIL_ROUTE_TCL = $(SLICE_FLOW)/hub_decap.tcl
export POST_DETAIL_ROUTE_TCL = $(SLICE_FLOW)/save_route.tcl

# Finishing
export PRE_FINAL_REPORT_TCL = $(SLICE_FLOW)/final_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(SLICE_FLOW)/final_timing.tcl
export ADDITIONAL_GDS = $(SLICE_WAY_VIEWS)/emt_way.gds
