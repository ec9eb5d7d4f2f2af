# Receive equalizer block sign-off

include = "signoff/rxeq.limits.toml"
design = "designs/rxeq.json"

[files]
synth = "build/rxeq/synth/rxeq.v"
def = "build/rxeq/final/rxeq.def"
gds = "build/rxeq/final/rxeq.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "rxeq_tile"
lef = "build/rxeq_tile/views/rxeq_tile.lef"
gds = "build/rxeq_tile/final/rxeq_tile.gds"
lib = { slow = "build/rxeq_tile/views/rxeq_tile_slow.lib", typical = "build/rxeq_tile/views/rxeq_tile_typical.lib", fast = "build/rxeq_tile/views/rxeq_tile_fast.lib" }

# scan ports are static in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.02]
output_ns = [0.0, 0.02]

# the fabric reset is released synchronously to hclk
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_pct = [0.0, 50.0]

# shift mode runs both clocks at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# the compute reset is asserted asynchronously
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the reset synchronizer"

# scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[7]", "scan_in[6]", "scan_in[5]", "scan_in[4]", "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]"]
stage = "layout"
reason = "the layout flow swaps the top's own flops to scan flops and stitches its four chains"

# the clamp of the power terms is kept from the specification but never acts
[[coverage.exclude]]
module = "rxeq_power"
text = ["if (energy[pol][16:14] != 3'd0)"]
reason = "de-rotated samples stay within +-90, so dI**2 + dQ**2 + 64 stays below 2**14 and the clamp to 127 never acts"

# write data above the widest field, and the sequential flag of a transfer
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "no register field lies above bit 19 and unlisted bits are ignored on writes; a transfer is taken whenever ahb_trans[1] is set, so sequential and non-sequential transfers are alike"

# the handshake between the fabric and the compute side
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_cfg.ack"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop rxeq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.frs", "u_cfg.crs"]
reason = "each side's reset state, through a two-flop rxeq_sync, so that the other side drops a transfer in flight"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cross_addr", "u_ahb.cross_wdata", "u_ahb.cross_write"]
reason = "held from before req rises until ack is seen; the compute side lands them only while its synchronized req is high"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.cross_rdata", "u_cfg.cross_error"]
reason = "held from before ack rises until req falls; the fabric side takes them only once its synchronized ack is high"
