# The replay pass's order against an update sent during a repair
# Run with -D slice_design at a description whose bench has the run
# test=pass_order alone (make pass-order writes it). The run fails on the
# locked RTL and is listed open.
include = "signoff/emt_slice.toml"
name = "emt_slice-pass-order"
