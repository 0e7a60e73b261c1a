# Slice top settings

SLICE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_FLOW := $(SLICE_ROOT)/flow/slice

export DESIGN_NAME     = emt_slice
export DESIGN_NICKNAME = emt_slice
export PLATFORM        = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(SLICE_ROOT)/build/emt_slice/synth/emt_slice.v
export SDC_FILE             = $(SLICE_ROOT)/constraints/emt_slice.func.sdc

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
export ADDITIONAL_LEFS = $(SLICE_WAY_LEF) $(foreach m,$(REGFILES),$(PLATFORM_DIR)/lef/$(m).lef)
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

# Power grid
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/finish_floorplan.tcl

# Placement
export PLACE_DENSITY      = 0.55
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/save_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(SLICE_FLOW)/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/save_place.tcl
