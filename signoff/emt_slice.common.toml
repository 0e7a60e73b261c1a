# Settings of the slice top that both speed grades share; each grade's
# configuration includes this file and its own locked limits.
design = "$slice_design"
patience = 3

[files]
synth = "$slice_synth"
def = "$slice_final/6_final.def"
gds = "$slice_final/6_final.gds"

# The register files are laid out with run-time copies of their views whose
# M4 obstruction covers the whole macro (see the slice build).
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lef = "$slice_lef/fakeregfile_128x64.lef"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lef = "$slice_lef/fakeregfile_64x64.lef"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "emt_way"
lef = "$way_views/emt_way.lef"
gds = "$way_views/emt_way.gds"
lib = { slow = "$way_views/emt_way_slow.lib", typical = "$way_views/emt_way_typical.lib", fast = "$way_views/emt_way_fast.lib" }
report = "$way_report"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings between core_clk and reg_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each into a reset synchronizer in its own domain and a level synchronizer in the other"

# The shift mode times scan_en, so the synchronizers' data inputs are live
# there as in the functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the same reset pins in the shift mode, into the same synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_cmd_fifo.write_gray", "u_reg_port.u_cmd_fifo.pop_gray"]
reason = "Gray-coded pointers of the command FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_read_return.toggle", "u_reg_port.u_irq_sync.irq_core"]
reason = "read-return toggle and interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_read_return.held_data"]
reason = "read data held stable until the synchronized toggle has been seen"

[power]
mode = "func"
# Bumps on a 50 um grid for each rail, each a 16 um pad on its rail's M9
# strap, fed at its centre and 7 um either side along the strap
sources.VDD = [["M9", 37.5, 18.0], ["M9", 37.5, 25.0], ["M9", 37.5, 32.0], ["M9", 37.5, 68.0], ["M9", 37.5, 75.0], ["M9", 37.5, 82.0], ["M9", 37.5, 118.0], ["M9", 37.5, 125.0], ["M9", 37.5, 132.0], ["M9", 37.5, 168.0], ["M9", 37.5, 175.0], ["M9", 37.5, 182.0], ["M9", 37.5, 218.0], ["M9", 37.5, 225.0], ["M9", 37.5, 232.0], ["M9", 87.5, 18.0], ["M9", 87.5, 25.0], ["M9", 87.5, 32.0], ["M9", 87.5, 68.0], ["M9", 87.5, 75.0], ["M9", 87.5, 82.0], ["M9", 87.5, 118.0], ["M9", 87.5, 125.0], ["M9", 87.5, 132.0], ["M9", 87.5, 168.0], ["M9", 87.5, 175.0], ["M9", 87.5, 182.0], ["M9", 87.5, 218.0], ["M9", 87.5, 225.0], ["M9", 87.5, 232.0], ["M9", 137.5, 18.0], ["M9", 137.5, 25.0], ["M9", 137.5, 32.0], ["M9", 137.5, 68.0], ["M9", 137.5, 75.0], ["M9", 137.5, 82.0], ["M9", 137.5, 118.0], ["M9", 137.5, 125.0], ["M9", 137.5, 132.0], ["M9", 137.5, 168.0], ["M9", 137.5, 175.0], ["M9", 137.5, 182.0], ["M9", 137.5, 218.0], ["M9", 137.5, 225.0], ["M9", 137.5, 232.0], ["M9", 187.5, 18.0], ["M9", 187.5, 25.0], ["M9", 187.5, 32.0], ["M9", 187.5, 68.0], ["M9", 187.5, 75.0], ["M9", 187.5, 82.0], ["M9", 187.5, 118.0], ["M9", 187.5, 125.0], ["M9", 187.5, 132.0], ["M9", 187.5, 168.0], ["M9", 187.5, 175.0], ["M9", 187.5, 182.0], ["M9", 187.5, 218.0], ["M9", 187.5, 225.0], ["M9", 187.5, 232.0], ["M9", 237.5, 18.0], ["M9", 237.5, 25.0], ["M9", 237.5, 32.0], ["M9", 237.5, 68.0], ["M9", 237.5, 75.0], ["M9", 237.5, 82.0], ["M9", 287.5, 18.0], ["M9", 287.5, 25.0], ["M9", 287.5, 32.0], ["M9", 287.5, 68.0], ["M9", 287.5, 75.0], ["M9", 287.5, 82.0], ["M9", 337.5, 18.0], ["M9", 337.5, 25.0], ["M9", 337.5, 32.0], ["M9", 337.5, 68.0], ["M9", 337.5, 75.0], ["M9", 337.5, 82.0]]
sources.VSS = [["M9", 12.5, 18.0], ["M9", 12.5, 25.0], ["M9", 12.5, 32.0], ["M9", 12.5, 68.0], ["M9", 12.5, 75.0], ["M9", 12.5, 82.0], ["M9", 12.5, 118.0], ["M9", 12.5, 125.0], ["M9", 12.5, 132.0], ["M9", 12.5, 168.0], ["M9", 12.5, 175.0], ["M9", 12.5, 182.0], ["M9", 12.5, 218.0], ["M9", 12.5, 225.0], ["M9", 12.5, 232.0], ["M9", 62.5, 18.0], ["M9", 62.5, 25.0], ["M9", 62.5, 32.0], ["M9", 62.5, 68.0], ["M9", 62.5, 75.0], ["M9", 62.5, 82.0], ["M9", 62.5, 118.0], ["M9", 62.5, 125.0], ["M9", 62.5, 132.0], ["M9", 62.5, 168.0], ["M9", 62.5, 175.0], ["M9", 62.5, 182.0], ["M9", 62.5, 218.0], ["M9", 62.5, 225.0], ["M9", 62.5, 232.0], ["M9", 112.5, 18.0], ["M9", 112.5, 25.0], ["M9", 112.5, 32.0], ["M9", 112.5, 68.0], ["M9", 112.5, 75.0], ["M9", 112.5, 82.0], ["M9", 112.5, 118.0], ["M9", 112.5, 125.0], ["M9", 112.5, 132.0], ["M9", 112.5, 168.0], ["M9", 112.5, 175.0], ["M9", 112.5, 182.0], ["M9", 112.5, 218.0], ["M9", 112.5, 225.0], ["M9", 112.5, 232.0], ["M9", 162.5, 18.0], ["M9", 162.5, 25.0], ["M9", 162.5, 32.0], ["M9", 162.5, 68.0], ["M9", 162.5, 75.0], ["M9", 162.5, 82.0], ["M9", 162.5, 118.0], ["M9", 162.5, 125.0], ["M9", 162.5, 132.0], ["M9", 162.5, 168.0], ["M9", 162.5, 175.0], ["M9", 162.5, 182.0], ["M9", 162.5, 218.0], ["M9", 162.5, 225.0], ["M9", 162.5, 232.0], ["M9", 212.5, 18.0], ["M9", 212.5, 25.0], ["M9", 212.5, 32.0], ["M9", 212.5, 68.0], ["M9", 212.5, 75.0], ["M9", 212.5, 82.0], ["M9", 212.5, 118.0], ["M9", 212.5, 125.0], ["M9", 212.5, 132.0], ["M9", 212.5, 168.0], ["M9", 212.5, 175.0], ["M9", 212.5, 182.0], ["M9", 212.5, 218.0], ["M9", 212.5, 225.0], ["M9", 212.5, 232.0], ["M9", 262.5, 18.0], ["M9", 262.5, 25.0], ["M9", 262.5, 32.0], ["M9", 262.5, 68.0], ["M9", 262.5, 75.0], ["M9", 262.5, 82.0], ["M9", 312.5, 18.0], ["M9", 312.5, 25.0], ["M9", 312.5, 32.0], ["M9", 312.5, 68.0], ["M9", 312.5, 75.0], ["M9", 312.5, 82.0]]
