include = "signoff/bfe_top.limits.toml"
design = "designs/bfe_top.json"
patience = 3

# the final layout and slice views; -D layout=build/top/3_3_place judges the placed one where a check
# allows, and -D slice_views=build/top/slice_estimate takes the planned slice where no slice is routed
[vars]
layout = "build/top/6_final"
slice_views = "build/slice/abstract"

[files]
synth = "build/top/synth/bfe_top.v"
def = "$layout.def"
gds = "$layout.gds"

# hardened slice, from its own layout
[[macro]]
name = "bfe_slice"
lef = "$slice_views/bfe_slice.lef"
gds = "build/slice/6_final.gds"
lib = { slow = "$slice_views/bfe_slice_slow.lib", typical = "$slice_views/bfe_slice_typical.lib", fast = "$slice_views/bfe_slice_fast.lib" }

# memories inside the slice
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
sdc = ["flow/top/bfe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/bfe_top.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/top/bfe_top.sdc"]

# register handshake between fabric_clk and gpu_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_slave.request$*"]
reason = "AHB request level, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_reg_file.acknowledge$*"]
reason = "acknowledge level of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_slave.request_write*", "u_ahb_regs.u_slave.request_address*", "u_ahb_regs.u_slave.request_wdata*"]
reason = "held from before the request rises until its acknowledge is seen; taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_reg_file.read_data*"]
reason = "held from before the acknowledge rises until the request falls; taken under the synchronized acknowledge"

# resets
# The port gates and the AHB slave take their domain's reset from the synchronizer, which asserts
# without a clock edge, so the raw resets reach these registers too.
[[crossing]]
scheme = "other"
from = ["gpu_rst_n"]
to = ["u_arbiter0.*", "u_arbiter1.*", "u_scheduler.*", "g_tri_stage*"]
modes = ["func"]
reason = "gpu_clk port gates close every valid and ready when gpu_rst_n falls; the registers behind them are reset through the four-stage pipeline before gpu_rst_n can rise"

[[crossing]]
scheme = "other"
from = ["gpu_rst_n"]
to = ["u_slice*.rst_n"]
modes = ["func"]
reason = "the pin reaches the slice resets only through the scan_mode multiplexer, which selects the reset pipeline in func"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
to = ["u_ahb_regs.u_slave.*"]
modes = ["func"]
reason = "the AHB slave takes the synchronizer's output as its synchronous reset; a register may settle one fabric_clk cycle late at assertion, within the 16-cycle minimum reset"

[[crossing]]
scheme = "reset"
from = ["gpu_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through each domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.u_gpu_reset_sync.sync$*", "u_reset_ctrl.u_fabric_reset_sync.sync$*"]
reason = "each domain's synchronized reset passed into the other domain, assertion included"

# static sources
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "chain inputs carry nothing while scan_en is held low"

[[crossing]]
scheme = "static"
from = ["u_slice*.axi_awaddr"]
reason = "bits 5 to 0 are tied low in the slice, whose writes are whole 64-byte lines, so its view has no arc for them; the other bits are timed"

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the top's chains stitched after global placement"

# fixed burst fields and unread bus bits
[[allow]]
what = "constant_output"
names = ["l2_0_awlen", "l2_0_awsize", "l2_0_awburst", "l2_0_arlen", "l2_0_arsize", "l2_0_arburst",
         "l2_1_awlen", "l2_1_awsize", "l2_1_awburst", "l2_1_arlen", "l2_1_arsize", "l2_1_arburst"]
reason = "every burst moves one 64-byte line in two 32-byte INCR beats, so length, size and burst type are fixed"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "bit 1 alone tells a transfer (NONSEQ, SEQ) from no transfer (IDLE, BUSY), and the slave treats SEQ as NONSEQ and BUSY as IDLE"

# coverage
[[coverage.exclude]]
module = "bfe_bin_writer"
text = ["end else if (place) begin"]
reason = "duplicate, conflict, pair, merge and place together take every combination of found_valid, hit, duplicate and partner, so no intake reaches the final else"

[[coverage.exclude]]
module = "bfe_read_splitter"
text = ["else if (move)"]
reason = "the slice holds rready low only in its own reset, which enters and leaves in the same cycle as the splitter's from a twin register of the last reset stage, so rvalid never meets a low rready"
