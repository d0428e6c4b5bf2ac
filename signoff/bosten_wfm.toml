# bosten_wfm: the write-fence merger top level, with four wfm_channel partitions
include = "signoff/bosten_wfm.limits.toml"
design = "design.json"

# The top is about 110,000 cells flat, so every tool gets three times its time.
patience = 3

# Each channel's two PHY rates come from one PLL and keep a fixed 2:1 phase.
related_clocks = [["lclk_hi0", "lclk_lo0"], ["lclk_hi1", "lclk_lo1"], ["lclk_hi2", "lclk_lo2"], ["lclk_hi3", "lclk_lo3"]]

# Where the flow leaves each level's results. Give -D top=... or -D chan=...
# for a build elsewhere.
[vars]
top = "build/flow/bosten_wfm/results/asap7/bosten_wfm/base"
chan = "build/flow/wfm_channel/results/asap7/wfm_channel/base"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# modes
[[mode]]
name = "full"
sdc = ["flow/sdc/bosten_wfm/full.sdc"]

[[mode]]
name = "half"
sdc = ["flow/sdc/bosten_wfm/half.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/bosten_wfm/shift.sdc"]

# pool storage
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# crossing FIFO storage inside each partition
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# the hardened partition, from its own build
[[macro]]
name = "wfm_channel"
lef = "$chan/views_6_final/wfm_channel.lef"
gds = "$chan/6_final.gds"
lib = { slow = "$chan/views_6_final/wfm_channel_slow.lib", typical = "$chan/views_6_final/wfm_channel_typical.lib", fast = "$chan/views_6_final/wfm_channel_fast.lib" }

# scan_out outside shift, nominal only, since the constraints cut its paths
[[timing.port]]
name = "scan_out*"
modes = ["full", "half"]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every other pin is timed against scan_clk in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks, resets and test pins
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# resets at the top
[[crossing]]
scheme = "reset"
from = ["fclk_rst_n"]
to = ["u_clk_ctrl.u_rst_sync_*"]
reason = "released by a reset synchronizer on each fclk branch"

[[crossing]]
scheme = "reset"
from = ["lclk_rst_n*"]
to = ["u_clk_ctrl.g_link_rst*"]
reason = "clock control holds each link reset, however short, in a reset synchronizer on the free-running fclk branch, whose level then passes a two-stage synchronizer, so that the root gate opens for a channel reset while the block sleeps"

[[crossing]]
scheme = "other"
from = ["fclk_rst_n", "lclk_rst_n*"]
to = ["u_chan*.fclk_rst_n", "u_chan*.lclk_rst_n"]
reason = "each reset asserts at any time, alone or with the other; each partition releases both through its own reset synchronizers, which the partition's own sign-off checks, and its chan_busy output leaves a flop"

[[crossing]]
scheme = "other"
from = ["fclk_rst_n"]
to = ["u_regs.*"]
reason = "the AHB slave samples HRESETn itself so that it takes no address phase while the port is low. AHB releases HRESETn on an HCLK edge, and the path is held to 900 ps."

# scan outputs of the partitions
[[crossing]]
scheme = "other"
from = ["u_chan*.scan_out"]
to = ["scan_out"]
reason = "scan_out is read only in shift, so the functional modes leave it untimed"

# scan is stitched after floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow adds the scan flops and stitches the chains after synthesis"

# AHB-Lite and release inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize[0]", "hsize[1]", "hsize[2]", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]", "htrans[0]"]
reason = "every register is a word at a word address and a write of any size writes the whole word, hburst and hprot are ignored, and only htrans bit 1 (NONSEQ or SEQ) starts a transfer"

[[allow]]
what = "unread_input"
names = ["rel_data[6]", "rel_data[7]", "rel_data[8]", "rel_data[9]", "rel_data[10]", "rel_data[11]", "rel_data[12]", "rel_data[13]", "rel_data[14]", "rel_data[15]"]
reason = "bits 15:6 of a release are reserved and ignored; bits 5:0 name the unit"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the slave never signals an error: hresp is always OKAY (0)"
