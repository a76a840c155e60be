# Descan resampler slice, four-lane derivative: revision C's function and interface at four lanes,
# on an outline of its own, with revision D's clock work at 1.35 GHz

include = "signoff/descan_resampler_l4.limits.toml"
name = "descan_resampler_l4"
design = "signoff/l4/design.json"

[files]
synth = "build/l4/synth/descan_resampler.v"
def = "build/l4/final/descan_resampler.def"
gds = "build/l4/final/descan_resampler.gds"

[[mode]]
name = "func"
sdc = ["constraints/l4/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l4/shift.sdc"]

# The stream and APB ports keep their functional delays while the tester shifts: the
# specification's budgets name the functional mode only.
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.296]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Scan ports: 40% of the clk period in the functional mode, as the ready signals, and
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

# Row write queues filled behind held banks, which the design's own bench seldom reaches at four
# lanes. It counts for the mutant check, not at a release.
[[extra_bench]]
top = "queue_tb"
files = ["model/dsr_model_pkg.sv", "tests/l4_bench/queue_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=held_rows +seed=1",
    "+test=held_rows +seed=2 +burst_permille=20",
    "+test=held_rows +seed=3 +burst_permille=5 +burst_max=64",
    "+test=dead_words +seed=1",
    "+test=dead_words +seed=2 +burst_permille=10",
    "+test=wide +seed=1",
    "+test=wide +seed=2 +burst_permille=10",
]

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

# Feed points where the top's M8 straps (21.6 um pitch per net) cross the block's M7 straps on the
# derivative's outline, as the power grid stage of the layout writes them
[power]
mode = "func"
sources.VDD = [["M7", 239.376, 7.560], ["M7", 239.376, 29.160], ["M7", 239.376, 50.760], ["M7", 239.376, 72.360], ["M7", 239.376, 93.960], ["M7", 239.376, 115.560], ["M7", 239.376, 137.160], ["M7", 228.496, 7.560], ["M7", 228.496, 29.160], ["M7", 228.496, 50.760], ["M7", 228.496, 72.360], ["M7", 228.496, 93.960], ["M7", 228.496, 115.560], ["M7", 228.496, 137.160], ["M7", 217.616, 7.560], ["M7", 217.616, 29.160], ["M7", 217.616, 50.760], ["M7", 217.616, 72.360], ["M7", 217.616, 93.960], ["M7", 217.616, 115.560], ["M7", 217.616, 137.160], ["M7", 206.736, 7.560], ["M7", 206.736, 29.160], ["M7", 206.736, 50.760], ["M7", 206.736, 72.360], ["M7", 206.736, 93.960], ["M7", 206.736, 115.560], ["M7", 206.736, 137.160], ["M7", 195.856, 7.560], ["M7", 195.856, 29.160], ["M7", 195.856, 50.760], ["M7", 195.856, 72.360], ["M7", 195.856, 93.960], ["M7", 195.856, 115.560], ["M7", 195.856, 137.160], ["M7", 184.976, 7.560], ["M7", 184.976, 29.160], ["M7", 184.976, 50.760], ["M7", 184.976, 72.360], ["M7", 184.976, 93.960], ["M7", 184.976, 115.560], ["M7", 184.976, 137.160], ["M7", 174.096, 7.560], ["M7", 174.096, 29.160], ["M7", 174.096, 50.760], ["M7", 174.096, 72.360], ["M7", 174.096, 93.960], ["M7", 174.096, 115.560], ["M7", 174.096, 137.160], ["M7", 163.216, 7.560], ["M7", 163.216, 29.160], ["M7", 163.216, 50.760], ["M7", 163.216, 72.360], ["M7", 163.216, 93.960], ["M7", 163.216, 115.560], ["M7", 163.216, 137.160], ["M7", 152.336, 7.560], ["M7", 152.336, 29.160], ["M7", 152.336, 50.760], ["M7", 152.336, 72.360], ["M7", 152.336, 93.960], ["M7", 152.336, 115.560], ["M7", 152.336, 137.160], ["M7", 141.456, 7.560], ["M7", 141.456, 29.160], ["M7", 141.456, 50.760], ["M7", 141.456, 72.360], ["M7", 141.456, 93.960], ["M7", 141.456, 115.560], ["M7", 141.456, 137.160], ["M7", 130.576, 7.560], ["M7", 130.576, 29.160], ["M7", 130.576, 50.760], ["M7", 130.576, 72.360], ["M7", 130.576, 93.960], ["M7", 130.576, 115.560], ["M7", 130.576, 137.160], ["M7", 119.696, 7.560], ["M7", 119.696, 29.160], ["M7", 119.696, 50.760], ["M7", 119.696, 72.360], ["M7", 119.696, 93.960], ["M7", 119.696, 115.560], ["M7", 119.696, 137.160], ["M7", 108.816, 7.560], ["M7", 108.816, 29.160], ["M7", 108.816, 50.760], ["M7", 108.816, 72.360], ["M7", 108.816, 93.960], ["M7", 108.816, 115.560], ["M7", 108.816, 137.160], ["M7", 97.936, 7.560], ["M7", 97.936, 29.160], ["M7", 97.936, 50.760], ["M7", 97.936, 72.360], ["M7", 97.936, 93.960], ["M7", 97.936, 115.560], ["M7", 97.936, 137.160], ["M7", 87.056, 7.560], ["M7", 87.056, 29.160], ["M7", 87.056, 50.760], ["M7", 87.056, 72.360], ["M7", 87.056, 93.960], ["M7", 87.056, 115.560], ["M7", 87.056, 137.160], ["M7", 76.176, 7.560], ["M7", 76.176, 29.160], ["M7", 76.176, 50.760], ["M7", 76.176, 72.360], ["M7", 76.176, 93.960], ["M7", 76.176, 115.560], ["M7", 76.176, 137.160], ["M7", 65.296, 7.560], ["M7", 65.296, 29.160], ["M7", 65.296, 50.760], ["M7", 65.296, 72.360], ["M7", 65.296, 93.960], ["M7", 65.296, 115.560], ["M7", 65.296, 137.160], ["M7", 54.416, 7.560], ["M7", 54.416, 29.160], ["M7", 54.416, 50.760], ["M7", 54.416, 72.360], ["M7", 54.416, 93.960], ["M7", 54.416, 115.560], ["M7", 54.416, 137.160], ["M7", 43.536, 7.560], ["M7", 43.536, 29.160], ["M7", 43.536, 50.760], ["M7", 43.536, 72.360], ["M7", 43.536, 93.960], ["M7", 43.536, 115.560], ["M7", 43.536, 137.160], ["M7", 32.656, 7.560], ["M7", 32.656, 29.160], ["M7", 32.656, 50.760], ["M7", 32.656, 72.360], ["M7", 32.656, 93.960], ["M7", 32.656, 115.560], ["M7", 32.656, 137.160], ["M7", 21.776, 7.560], ["M7", 21.776, 29.160], ["M7", 21.776, 50.760], ["M7", 21.776, 72.360], ["M7", 21.776, 93.960], ["M7", 21.776, 115.560], ["M7", 21.776, 137.160], ["M7", 10.896, 7.560], ["M7", 10.896, 29.160], ["M7", 10.896, 50.760], ["M7", 10.896, 72.360], ["M7", 10.896, 93.960], ["M7", 10.896, 115.560], ["M7", 10.896, 137.160]]
sources.VSS = [["M7", 244.816, 18.360], ["M7", 244.816, 39.960], ["M7", 244.816, 61.560], ["M7", 244.816, 83.160], ["M7", 244.816, 104.760], ["M7", 244.816, 126.360], ["M7", 244.816, 147.960], ["M7", 233.936, 18.360], ["M7", 233.936, 39.960], ["M7", 233.936, 61.560], ["M7", 233.936, 83.160], ["M7", 233.936, 104.760], ["M7", 233.936, 126.360], ["M7", 233.936, 147.960], ["M7", 223.056, 18.360], ["M7", 223.056, 39.960], ["M7", 223.056, 61.560], ["M7", 223.056, 83.160], ["M7", 223.056, 104.760], ["M7", 223.056, 126.360], ["M7", 223.056, 147.960], ["M7", 212.176, 18.360], ["M7", 212.176, 39.960], ["M7", 212.176, 61.560], ["M7", 212.176, 83.160], ["M7", 212.176, 104.760], ["M7", 212.176, 126.360], ["M7", 212.176, 147.960], ["M7", 201.296, 18.360], ["M7", 201.296, 39.960], ["M7", 201.296, 61.560], ["M7", 201.296, 83.160], ["M7", 201.296, 104.760], ["M7", 201.296, 126.360], ["M7", 201.296, 147.960], ["M7", 190.416, 18.360], ["M7", 190.416, 39.960], ["M7", 190.416, 61.560], ["M7", 190.416, 83.160], ["M7", 190.416, 104.760], ["M7", 190.416, 126.360], ["M7", 190.416, 147.960], ["M7", 179.536, 18.360], ["M7", 179.536, 39.960], ["M7", 179.536, 61.560], ["M7", 179.536, 83.160], ["M7", 179.536, 104.760], ["M7", 179.536, 126.360], ["M7", 179.536, 147.960], ["M7", 168.656, 18.360], ["M7", 168.656, 39.960], ["M7", 168.656, 61.560], ["M7", 168.656, 83.160], ["M7", 168.656, 104.760], ["M7", 168.656, 126.360], ["M7", 168.656, 147.960], ["M7", 157.776, 18.360], ["M7", 157.776, 39.960], ["M7", 157.776, 61.560], ["M7", 157.776, 83.160], ["M7", 157.776, 104.760], ["M7", 157.776, 126.360], ["M7", 157.776, 147.960], ["M7", 146.896, 18.360], ["M7", 146.896, 39.960], ["M7", 146.896, 61.560], ["M7", 146.896, 83.160], ["M7", 146.896, 104.760], ["M7", 146.896, 126.360], ["M7", 146.896, 147.960], ["M7", 136.016, 18.360], ["M7", 136.016, 39.960], ["M7", 136.016, 61.560], ["M7", 136.016, 83.160], ["M7", 136.016, 104.760], ["M7", 136.016, 126.360], ["M7", 136.016, 147.960], ["M7", 125.136, 18.360], ["M7", 125.136, 39.960], ["M7", 125.136, 61.560], ["M7", 125.136, 83.160], ["M7", 125.136, 104.760], ["M7", 125.136, 126.360], ["M7", 125.136, 147.960], ["M7", 114.256, 18.360], ["M7", 114.256, 39.960], ["M7", 114.256, 61.560], ["M7", 114.256, 83.160], ["M7", 114.256, 104.760], ["M7", 114.256, 126.360], ["M7", 114.256, 147.960], ["M7", 103.376, 18.360], ["M7", 103.376, 39.960], ["M7", 103.376, 61.560], ["M7", 103.376, 83.160], ["M7", 103.376, 104.760], ["M7", 103.376, 126.360], ["M7", 103.376, 147.960], ["M7", 92.496, 18.360], ["M7", 92.496, 39.960], ["M7", 92.496, 61.560], ["M7", 92.496, 83.160], ["M7", 92.496, 104.760], ["M7", 92.496, 126.360], ["M7", 92.496, 147.960], ["M7", 81.616, 18.360], ["M7", 81.616, 39.960], ["M7", 81.616, 61.560], ["M7", 81.616, 83.160], ["M7", 81.616, 104.760], ["M7", 81.616, 126.360], ["M7", 81.616, 147.960], ["M7", 70.736, 18.360], ["M7", 70.736, 39.960], ["M7", 70.736, 61.560], ["M7", 70.736, 83.160], ["M7", 70.736, 104.760], ["M7", 70.736, 126.360], ["M7", 70.736, 147.960], ["M7", 59.856, 18.360], ["M7", 59.856, 39.960], ["M7", 59.856, 61.560], ["M7", 59.856, 83.160], ["M7", 59.856, 104.760], ["M7", 59.856, 126.360], ["M7", 59.856, 147.960], ["M7", 48.976, 18.360], ["M7", 48.976, 39.960], ["M7", 48.976, 61.560], ["M7", 48.976, 83.160], ["M7", 48.976, 104.760], ["M7", 48.976, 126.360], ["M7", 48.976, 147.960], ["M7", 38.096, 18.360], ["M7", 38.096, 39.960], ["M7", 38.096, 61.560], ["M7", 38.096, 83.160], ["M7", 38.096, 104.760], ["M7", 38.096, 126.360], ["M7", 38.096, 147.960], ["M7", 27.216, 18.360], ["M7", 27.216, 39.960], ["M7", 27.216, 61.560], ["M7", 27.216, 83.160], ["M7", 27.216, 104.760], ["M7", 27.216, 126.360], ["M7", 27.216, 147.960], ["M7", 16.336, 18.360], ["M7", 16.336, 39.960], ["M7", 16.336, 61.560], ["M7", 16.336, 83.160], ["M7", 16.336, 104.760], ["M7", 16.336, 126.360], ["M7", 16.336, 147.960], ["M7", 5.456, 18.360], ["M7", 5.456, 39.960], ["M7", 5.456, 61.560], ["M7", 5.456, 83.160], ["M7", 5.456, 104.760], ["M7", 5.456, 126.360], ["M7", 5.456, 147.960]]
