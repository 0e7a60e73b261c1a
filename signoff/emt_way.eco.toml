# Metal-only ECO of the partition
# Run with -D eco=NAME, way_final, way_synth and way_design at the ECO's
# build, and way_base at the base release's routed results.
include = "signoff/emt_way.toml"
name = "emt_way-$eco"

[vars]
eco = "eco"
way_base = "build/emt_way/flow/results/asap7/emt_way/base"

# Cells, fill and taps keep their masters and places, and the pins and
# outline stay, so that only wires and vias may differ from the base.
[frozen]
start = "$way_base/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
