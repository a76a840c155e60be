# Descan resampler slice, revision A

include = "signoff/descan_resampler.limits.toml"
design = "design.json"

[files]
synth = "build/synth/descan_resampler.v"
def = "build/final/descan_resampler.def"
gds = "build/final/descan_resampler.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The stream and APB ports keep their functional delays while the tester shifts
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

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
reason = "the counter snapshot is held from its load until the next request, and pclk logic loads it only with the synchronized acknowledge"

# Feed points on the M7 straps come with the power grid
[power]
mode = "func"
