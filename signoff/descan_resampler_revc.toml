# Descan resampler slice, revision C: the low-power respin on revision B's pins and outline

include = ["signoff/descan_resampler_revb.limits.toml", "signoff/descan_resampler_revc.limits.toml"]
name = "descan_resampler_revc"
design = "signoff/revc/design.json"

[files]
synth = "build/revc/synth/descan_resampler.v"
def = "build/revc/final/descan_resampler.def"
gds = "build/revc/final/descan_resampler.gds"

# Revision C is a new layout, but its ports, pins, pin order and outline are fix B1's. The start
# is B1's routed DEF, not the pin view that the floorplan reads (signoff/revc/b1_pins.def),
# because the frozen check turns its start into a netlist and stops on a DEF without cells.
[frozen]
start = "build/b1/final/descan_resampler.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the slice must stay a drop-in for revision B at the top: the same ports, pin shapes, pin order, die and core as fix B1, while the cells and wires are laid out anew"

[[mode]]
name = "func"
sdc = ["constraints/revb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revb/shift.sdc"]

# The APB ports keep their functional delays while the tester shifts. The stream ports'
# delays stand in the revision B targets, for both modes.
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Scan ports: the functional delay of the clock that shifts each chain, and
# 40% of the 10 ns shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Frames accepted by the enable bit and their maps read as their SOF beats move, the maps of
# frames queued behind the next one, and map requests queued two deep from an idle block, which
# the design's own bench never reaches
[[extra_bench]]
top = "port_accept_extra_tb"
files = ["model/dsr_model_pkg.sv", "tests/port_accept/extra_tb.sv", "tests/port_accept/port_accept_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=d", "+case=e", "+case=f"]

# Row window and node table
[[macro]]
name = "fakeram_256x64"
model = ["model/cells/fakeram_256x64.v"]

# Scan flops and chains are added in the layout, where the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by location after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset input reaches only the first stage of its reset_sync, which asserts and releases the domain's reset on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets steady while it shifts"

# Test inputs
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "set by the tester before any clock runs and held for the whole mode"

# Levels from pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_enable*", "u_apb.u_handshake.req*"]
reason = "CTRL.ENABLE is quasi-static and the handshake request is a four-phase level, each through a sync_bit on clk"

# Levels from clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.sticky*", "u_apb.u_handshake.ack*", "u_reset_clk.stage2*"]
reason = "the sticky error bits and the clk reset are levels, and the handshake acknowledge is a four-phase level, each through a sync_bit on pclk"

# Held words
[[crossing]]
scheme = "qualified"
from = ["u_apb.u_handshake.word*"]
reason = "the request word is held from before the request until the acknowledge returns, and clk logic reads it only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot*"]
reason = "the counter snapshot is held from its load until the next request, through a clk reset too, and pclk logic loads it only with the synchronized acknowledge"

# Feed points where the top's M8 straps (21.6 um pitch per net) cross the
# block's M7 straps, as in revision A, whose outline and grid are kept.
[power]
mode = "func"
sources.VDD = [["M7", 261.712, 7.560], ["M7", 261.712, 29.160], ["M7", 261.712, 50.760], ["M7", 261.712, 72.360], ["M7", 261.712, 93.960], ["M7", 261.712, 115.560], ["M7", 261.712, 137.160], ["M7", 261.712, 158.760], ["M7", 250.832, 7.560], ["M7", 250.832, 29.160], ["M7", 250.832, 50.760], ["M7", 250.832, 72.360], ["M7", 250.832, 93.960], ["M7", 250.832, 115.560], ["M7", 250.832, 137.160], ["M7", 250.832, 158.760], ["M7", 239.952, 7.560], ["M7", 239.952, 29.160], ["M7", 239.952, 50.760], ["M7", 239.952, 72.360], ["M7", 239.952, 93.960], ["M7", 239.952, 115.560], ["M7", 239.952, 137.160], ["M7", 239.952, 158.760], ["M7", 229.072, 7.560], ["M7", 229.072, 29.160], ["M7", 229.072, 50.760], ["M7", 229.072, 72.360], ["M7", 229.072, 93.960], ["M7", 229.072, 115.560], ["M7", 229.072, 137.160], ["M7", 229.072, 158.760], ["M7", 218.192, 7.560], ["M7", 218.192, 29.160], ["M7", 218.192, 50.760], ["M7", 218.192, 72.360], ["M7", 218.192, 93.960], ["M7", 218.192, 115.560], ["M7", 218.192, 137.160], ["M7", 218.192, 158.760], ["M7", 207.312, 7.560], ["M7", 207.312, 29.160], ["M7", 207.312, 50.760], ["M7", 207.312, 72.360], ["M7", 207.312, 93.960], ["M7", 207.312, 115.560], ["M7", 207.312, 137.160], ["M7", 207.312, 158.760], ["M7", 196.432, 7.560], ["M7", 196.432, 29.160], ["M7", 196.432, 50.760], ["M7", 196.432, 72.360], ["M7", 196.432, 93.960], ["M7", 196.432, 115.560], ["M7", 196.432, 137.160], ["M7", 196.432, 158.760], ["M7", 185.552, 7.560], ["M7", 185.552, 29.160], ["M7", 185.552, 50.760], ["M7", 185.552, 72.360], ["M7", 185.552, 93.960], ["M7", 185.552, 115.560], ["M7", 185.552, 137.160], ["M7", 185.552, 158.760], ["M7", 174.672, 7.560], ["M7", 174.672, 29.160], ["M7", 174.672, 50.760], ["M7", 174.672, 72.360], ["M7", 174.672, 93.960], ["M7", 174.672, 115.560], ["M7", 174.672, 137.160], ["M7", 174.672, 158.760], ["M7", 163.792, 7.560], ["M7", 163.792, 29.160], ["M7", 163.792, 50.760], ["M7", 163.792, 72.360], ["M7", 163.792, 93.960], ["M7", 163.792, 115.560], ["M7", 163.792, 137.160], ["M7", 163.792, 158.760], ["M7", 152.912, 7.560], ["M7", 152.912, 29.160], ["M7", 152.912, 50.760], ["M7", 152.912, 72.360], ["M7", 152.912, 93.960], ["M7", 152.912, 115.560], ["M7", 152.912, 137.160], ["M7", 152.912, 158.760], ["M7", 142.032, 7.560], ["M7", 142.032, 29.160], ["M7", 142.032, 50.760], ["M7", 142.032, 72.360], ["M7", 142.032, 93.960], ["M7", 142.032, 115.560], ["M7", 142.032, 137.160], ["M7", 142.032, 158.760], ["M7", 131.152, 7.560], ["M7", 131.152, 29.160], ["M7", 131.152, 50.760], ["M7", 131.152, 72.360], ["M7", 131.152, 93.960], ["M7", 131.152, 115.560], ["M7", 131.152, 137.160], ["M7", 131.152, 158.760], ["M7", 120.272, 7.560], ["M7", 120.272, 29.160], ["M7", 120.272, 50.760], ["M7", 120.272, 72.360], ["M7", 120.272, 93.960], ["M7", 120.272, 115.560], ["M7", 120.272, 137.160], ["M7", 120.272, 158.760], ["M7", 109.392, 7.560], ["M7", 109.392, 29.160], ["M7", 109.392, 50.760], ["M7", 109.392, 72.360], ["M7", 109.392, 93.960], ["M7", 109.392, 115.560], ["M7", 109.392, 137.160], ["M7", 109.392, 158.760], ["M7", 98.512, 7.560], ["M7", 98.512, 29.160], ["M7", 98.512, 50.760], ["M7", 98.512, 72.360], ["M7", 98.512, 93.960], ["M7", 98.512, 115.560], ["M7", 98.512, 137.160], ["M7", 98.512, 158.760], ["M7", 87.632, 7.560], ["M7", 87.632, 29.160], ["M7", 87.632, 50.760], ["M7", 87.632, 72.360], ["M7", 87.632, 93.960], ["M7", 87.632, 115.560], ["M7", 87.632, 137.160], ["M7", 87.632, 158.760], ["M7", 76.752, 7.560], ["M7", 76.752, 29.160], ["M7", 76.752, 50.760], ["M7", 76.752, 72.360], ["M7", 76.752, 93.960], ["M7", 76.752, 115.560], ["M7", 76.752, 137.160], ["M7", 76.752, 158.760], ["M7", 65.872, 7.560], ["M7", 65.872, 29.160], ["M7", 65.872, 50.760], ["M7", 65.872, 72.360], ["M7", 65.872, 93.960], ["M7", 65.872, 115.560], ["M7", 65.872, 137.160], ["M7", 65.872, 158.760], ["M7", 54.992, 7.560], ["M7", 54.992, 29.160], ["M7", 54.992, 50.760], ["M7", 54.992, 72.360], ["M7", 54.992, 93.960], ["M7", 54.992, 115.560], ["M7", 54.992, 137.160], ["M7", 54.992, 158.760], ["M7", 44.112, 7.560], ["M7", 44.112, 29.160], ["M7", 44.112, 50.760], ["M7", 44.112, 72.360], ["M7", 44.112, 93.960], ["M7", 44.112, 115.560], ["M7", 44.112, 137.160], ["M7", 44.112, 158.760], ["M7", 33.232, 7.560], ["M7", 33.232, 29.160], ["M7", 33.232, 50.760], ["M7", 33.232, 72.360], ["M7", 33.232, 93.960], ["M7", 33.232, 115.560], ["M7", 33.232, 137.160], ["M7", 33.232, 158.760], ["M7", 22.352, 7.560], ["M7", 22.352, 29.160], ["M7", 22.352, 50.760], ["M7", 22.352, 72.360], ["M7", 22.352, 93.960], ["M7", 22.352, 115.560], ["M7", 22.352, 137.160], ["M7", 22.352, 158.760], ["M7", 11.472, 7.560], ["M7", 11.472, 29.160], ["M7", 11.472, 50.760], ["M7", 11.472, 72.360], ["M7", 11.472, 93.960], ["M7", 11.472, 115.560], ["M7", 11.472, 137.160], ["M7", 11.472, 158.760]]
sources.VSS = [["M7", 256.272, 18.360], ["M7", 256.272, 39.960], ["M7", 256.272, 61.560], ["M7", 256.272, 83.160], ["M7", 256.272, 104.760], ["M7", 256.272, 126.360], ["M7", 256.272, 147.960], ["M7", 245.392, 18.360], ["M7", 245.392, 39.960], ["M7", 245.392, 61.560], ["M7", 245.392, 83.160], ["M7", 245.392, 104.760], ["M7", 245.392, 126.360], ["M7", 245.392, 147.960], ["M7", 234.512, 18.360], ["M7", 234.512, 39.960], ["M7", 234.512, 61.560], ["M7", 234.512, 83.160], ["M7", 234.512, 104.760], ["M7", 234.512, 126.360], ["M7", 234.512, 147.960], ["M7", 223.632, 18.360], ["M7", 223.632, 39.960], ["M7", 223.632, 61.560], ["M7", 223.632, 83.160], ["M7", 223.632, 104.760], ["M7", 223.632, 126.360], ["M7", 223.632, 147.960], ["M7", 212.752, 18.360], ["M7", 212.752, 39.960], ["M7", 212.752, 61.560], ["M7", 212.752, 83.160], ["M7", 212.752, 104.760], ["M7", 212.752, 126.360], ["M7", 212.752, 147.960], ["M7", 201.872, 18.360], ["M7", 201.872, 39.960], ["M7", 201.872, 61.560], ["M7", 201.872, 83.160], ["M7", 201.872, 104.760], ["M7", 201.872, 126.360], ["M7", 201.872, 147.960], ["M7", 190.992, 18.360], ["M7", 190.992, 39.960], ["M7", 190.992, 61.560], ["M7", 190.992, 83.160], ["M7", 190.992, 104.760], ["M7", 190.992, 126.360], ["M7", 190.992, 147.960], ["M7", 180.112, 18.360], ["M7", 180.112, 39.960], ["M7", 180.112, 61.560], ["M7", 180.112, 83.160], ["M7", 180.112, 104.760], ["M7", 180.112, 126.360], ["M7", 180.112, 147.960], ["M7", 169.232, 18.360], ["M7", 169.232, 39.960], ["M7", 169.232, 61.560], ["M7", 169.232, 83.160], ["M7", 169.232, 104.760], ["M7", 169.232, 126.360], ["M7", 169.232, 147.960], ["M7", 158.352, 18.360], ["M7", 158.352, 39.960], ["M7", 158.352, 61.560], ["M7", 158.352, 83.160], ["M7", 158.352, 104.760], ["M7", 158.352, 126.360], ["M7", 158.352, 147.960], ["M7", 147.472, 18.360], ["M7", 147.472, 39.960], ["M7", 147.472, 61.560], ["M7", 147.472, 83.160], ["M7", 147.472, 104.760], ["M7", 147.472, 126.360], ["M7", 147.472, 147.960], ["M7", 136.592, 18.360], ["M7", 136.592, 39.960], ["M7", 136.592, 61.560], ["M7", 136.592, 83.160], ["M7", 136.592, 104.760], ["M7", 136.592, 126.360], ["M7", 136.592, 147.960], ["M7", 125.712, 18.360], ["M7", 125.712, 39.960], ["M7", 125.712, 61.560], ["M7", 125.712, 83.160], ["M7", 125.712, 104.760], ["M7", 125.712, 126.360], ["M7", 125.712, 147.960], ["M7", 114.832, 18.360], ["M7", 114.832, 39.960], ["M7", 114.832, 61.560], ["M7", 114.832, 83.160], ["M7", 114.832, 104.760], ["M7", 114.832, 126.360], ["M7", 114.832, 147.960], ["M7", 103.952, 18.360], ["M7", 103.952, 39.960], ["M7", 103.952, 61.560], ["M7", 103.952, 83.160], ["M7", 103.952, 104.760], ["M7", 103.952, 126.360], ["M7", 103.952, 147.960], ["M7", 93.072, 18.360], ["M7", 93.072, 39.960], ["M7", 93.072, 61.560], ["M7", 93.072, 83.160], ["M7", 93.072, 104.760], ["M7", 93.072, 126.360], ["M7", 93.072, 147.960], ["M7", 82.192, 18.360], ["M7", 82.192, 39.960], ["M7", 82.192, 61.560], ["M7", 82.192, 83.160], ["M7", 82.192, 104.760], ["M7", 82.192, 126.360], ["M7", 82.192, 147.960], ["M7", 71.312, 18.360], ["M7", 71.312, 39.960], ["M7", 71.312, 61.560], ["M7", 71.312, 83.160], ["M7", 71.312, 104.760], ["M7", 71.312, 126.360], ["M7", 71.312, 147.960], ["M7", 60.432, 18.360], ["M7", 60.432, 39.960], ["M7", 60.432, 61.560], ["M7", 60.432, 83.160], ["M7", 60.432, 104.760], ["M7", 60.432, 126.360], ["M7", 60.432, 147.960], ["M7", 49.552, 18.360], ["M7", 49.552, 39.960], ["M7", 49.552, 61.560], ["M7", 49.552, 83.160], ["M7", 49.552, 104.760], ["M7", 49.552, 126.360], ["M7", 49.552, 147.960], ["M7", 38.672, 18.360], ["M7", 38.672, 39.960], ["M7", 38.672, 61.560], ["M7", 38.672, 83.160], ["M7", 38.672, 104.760], ["M7", 38.672, 126.360], ["M7", 38.672, 147.960], ["M7", 27.792, 18.360], ["M7", 27.792, 39.960], ["M7", 27.792, 61.560], ["M7", 27.792, 83.160], ["M7", 27.792, 104.760], ["M7", 27.792, 126.360], ["M7", 27.792, 147.960], ["M7", 16.912, 18.360], ["M7", 16.912, 39.960], ["M7", 16.912, 61.560], ["M7", 16.912, 83.160], ["M7", 16.912, 104.760], ["M7", 16.912, 126.360], ["M7", 16.912, 147.960], ["M7", 6.032, 18.360], ["M7", 6.032, 39.960], ["M7", 6.032, 61.560], ["M7", 6.032, 83.160], ["M7", 6.032, 104.760], ["M7", 6.032, 126.360], ["M7", 6.032, 147.960]]
