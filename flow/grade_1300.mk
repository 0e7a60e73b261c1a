# Speed grade 1.3 GHz
# The grade is a setting of the same flow, built in build/grade_1300/. The
# settings below are given to the stock flow on its command line, where they
# take the place of the values in flow/way/config.mk and
# flow/slice/config.mk; the specification, section Speed grades, derives
# them.
GRADE_BUILD := $(GRADE_BUILD_$(GRADE))
GRADE_CONFIG_SUFFIX := -1300
GRADE_PERIOD_NS := 0.769

# The partition keeps the released 105.30 um square, which its floorplan
# would otherwise size again from the grade's netlist. Power recovery keeps
# 30 ps of setup: the grade's 10 ps for metal-only changes, 12 ps from the
# global route to the extracted wires and 8 ps between the partition alone
# and flat timing. The memories' clock leads their launching flops by 10 ps at SS, in place
# of 40, because the memory input paths pay for the lead. The clock tree keeps
# BUFx12 alone: sized by load from four sizes, as at 1.2 GHz, the grade's tree
# came out 55 ps later and its flops 55 ps apart. Its root stays where the
# branches balance, behind a buffer at the clock pin: moved to the pin, it
# left the flops 36.7 ps apart against the 35 ps budget (run
# emt_way-1300-route-7).
GRADE_WAY_FLOW_VARS := WAY_DIE_SIDE=105.30 RECOVER_SETUP_FLOOR=30 MEMORY_CLOCK_ADVANCE=10 \
	WAY_CLOCK_BUFFERS=BUFx12_ASAP7_75t_R WAY_CLOCK_PIN_BUFFER=1
# The top fixes its trunk cells at the root in slots of an area kept clear
# of other cells, because placement packed the hub's logic there and the
# global route overflowed beside the root (run emt_slice-1300-route-3a).
# The macro placer's soft blockages shrink from 10 um to the 2.16 um of the
# rows' halo: at 10 um they kept the logic between the register files in a
# band across the root, and with the root's area taken out of that band the
# route overflowed at its side (runs emt_slice-1300-route-4 to -6).
GRADE_SLICE_FLOW_VARS := RECOVER_SETUP_FLOOR=30 CLOCK_ROOT_AREA=1 SLICE_MACRO_HALO=2.16

# Design descriptions of both levels
GRADE_SLICE_DESIGN := designs/emt_slice-1300.json
GRADE_WAY_DESIGN := designs/emt_way-1300.json

# Project checks: the flat setup kept for metal-only changes (ps) and the
# register files' power in the top's drop check, scaled with the clock (mW)
GRADE_FLAT_SETUP_FLOOR := 10
GRADE_REGFILE_MW := 1.1

# Largest memory clock lead at SS in the partition's targets check (ps).
# The enables keep +32 ps at SS with the lead at 14 to 24 ps, so the lead
# can grow to about 50 ps, and 40 leaves 10 ps for flat timing.
GRADE_MEMORY_ADVANCE_MAX := 40
