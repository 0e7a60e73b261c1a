# Settings of the way partition that both speed grades share; each grade's
# configuration includes this file and its own locked limits.
design = "$way_design"

[files]
synth = "$way_synth"
def = "$way_final/6_final.def"
gds = "$way_final/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# The bench tests the partition where it stands, inside the top
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[crossing]]
scheme = "static"
from = ["way_id"]
reason = "tied at the top to a different constant in each copy"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
