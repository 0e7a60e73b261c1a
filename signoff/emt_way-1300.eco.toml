# Metal-only ECO of the partition at the 1.3 GHz grade
# Run with -D eco=NAME, way_final, way_synth and way_design at the ECO's
# build, and way_base at the base release's routed results.
include = "signoff/emt_way-1300.toml"
name = "emt_way-1300-$eco"

[vars]
eco = "eco"
way_base = "build/grade_1300/emt_way/flow/results/asap7/emt_way/base"

# Cells, fill and taps keep their masters and places, and the pins and
# outline stay, so that only wires and vias may differ from the base.
[frozen]
start = "$way_base/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
