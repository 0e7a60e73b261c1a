# Metal-only ECO of the top at the 1.3 GHz grade
# Run with -D eco=NAME, slice_final and slice_synth at the ECO's build,
# slice_base at the base release's routed results, and way_views and
# way_report at the views and sign-off report of the partition that the
# ECO's GDS holds.
include = "signoff/emt_slice-1300.toml"
name = "emt_slice-1300-$eco"

[vars]
eco = "eco"
slice_base = "build/grade_1300/emt_slice/results/asap7/emt_slice/base"

# Cells, fill, taps, memories and partitions keep their masters and places,
# and the pins and outline stay, so that only wires and vias may differ
# from the base.
[frozen]
start = "$slice_base/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
