include = "signoff/bfe_slice.limits.toml"
design = "designs/bfe_slice.json"

[files]
synth = "build/slice/synth/bfe_slice.v"
def = "build/slice/6_final.def"
gds = "build/slice/6_final.gds"

# memories, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["flow/slice/bfe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/slice/bfe_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/slice/bfe_slice.sdc"]

# port budgets, from the top's spine wiring
[[timing.port]]
name = "*"
input_ns = [0.02, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = ["tri_valid", "tri_ready", "tri_end", "tri_data*"]
input_ns = [0.02, 0.8]
output_ns = [0.0, 0.8]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into eight chains after the first placement"

# ports that the partition interface carries but the base revision does not use
[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "the base revision's register window has no writable register; REJECT_CTRL of the final revision takes the write data"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_bresp[0]", "axi_rresp[0]"]
reason = "write responses are counted, not matched to their burst, and SLVERR and DECERR both have bit 1 set"

[[allow]]
what = "unread_input"
names = ["axi_rid[5]", "axi_rlast"]
reason = "read IDs stay below 32, and every read is four beats in order, so the beat count marks the last one"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every write is a whole 64-byte line at an aligned address"

# coverage
[[coverage.exclude]]
module = "bfe_bin_writer"
text = ["end else if (place) begin"]
reason = "duplicate, conflict, pair, merge and place together take every combination of found_valid, hit, duplicate and partner, so no intake reaches the final else"
