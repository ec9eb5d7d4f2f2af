# Receive equalizer tile sign-off

include = ["signoff/rxeq_tile.limits.toml", "signoff/rxeq_tile_power.toml"]
design = "designs/rxeq_tile.json"

[files]
synth = "build/rxeq_tile/synth/rxeq_tile.v"
def = "build/rxeq_tile/final/rxeq_tile.def"
gds = "build/rxeq_tile/final/rxeq_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_tile_shift.sdc"]

# scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps scan flops in after the floorplan and stitches the four chains after global placement"

# port budgets derived from the block's paths (see the plan, Tile port budgets)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "first_slot"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "smp_*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "ref_*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "cup_*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "gat_sel"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "gat_row*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.39]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.39]

[[timing.port]]
name = "west_*"
input_ns = [0.0, 0.59]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.59]

[[timing.port]]
name = "gat_data*"
output_ns = [0.0, 0.26]

[[timing.port]]
name = "east_*"
output_ns = [-0.02, 0.59]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.02, 0.59]

[[timing.port]]
name = "soft_*"
output_ns = [-0.015, 0.46]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# the clamp of the power terms is kept from the specification but never acts
[[coverage.exclude]]
module = "rxeq_power"
text = ["if (energy[pol][16:14] != 3'd0)"]
reason = "de-rotated samples stay within +-90, so dI**2 + dQ**2 + 64 stays below 2**14 and the clamp to 127 never acts"

# the power terms' top bits are never set
[[allow]]
what = "constant_output"
names = ["gat_data[135]", "gat_data[143]"]
reason = "bit 7 of pX and pY in the gather record: power terms lie in 0 to 127, so the tile ties the top bit of each byte low"
