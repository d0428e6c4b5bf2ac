# wfm_channel: the channel partition, hardened once and placed four times
include = "signoff/wfm_channel.limits.toml"
design = "designs/wfm_channel.json"

# The PHY's two rates come from one PLL and keep a fixed 2:1 phase.
related_clocks = [["lclk_hi", "lclk_lo"]]

# Where the flow leaves the partition's results. Give -D results=... for a
# build elsewhere.
[vars]
results = "build/flow/wfm_channel/results/asap7/wfm_channel/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# modes
[[mode]]
name = "full"
sdc = ["flow/sdc/wfm_channel/full.sdc"]

[[mode]]
name = "half"
sdc = ["flow/sdc/wfm_channel/half.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/wfm_channel/shift.sdc"]

# partition bench
# The top's bench cannot see chan_busy, so this one drives the partition's own
# ports and checks chan_busy against the markers taken and returned, with fclk
# slower than lclk_hi in part of each run.
[[extra_bench]]
top = "wfm_chan_tb"
files = ["tb/wfm_ref_pkg.sv", "tb/wfm_tb_pkg.sv", "tb/wfm_tb_link.sv", "tb/wfm_chan_tb.sv"]
inc = []
plusargs = ["+test=busy +seed=1", "+test=busy +seed=2", "+test=reset_lclk +seed=1", "+test=reset_idle +seed=1"]
defines = []
timescale = "1ns/1ps"

# crossing FIFO storage
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# port budgets, derived from the top's timing in the constraints
# The PHY ports are timed against the lclk port, where the PHY clocks them.
[[timing.port]]
name = "in_*"
modes = ["full", "half"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["full", "half"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lclk_wake"
modes = ["full", "half"]
input_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mk_*"
modes = ["full", "half"]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "chan_busy"
modes = ["full", "half"]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "phy_tx_*"
modes = ["full"]
output_ns = [0.0, 0.40]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "phy_rx_*"
modes = ["full"]
input_ns = [0.0, 0.40]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "phy_tx_*"
modes = ["half"]
output_ns = [0.0, 0.80]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "phy_rx_*"
modes = ["half"]
input_ns = [0.0, 0.80]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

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

# PHY outputs in shift count from the scan_clk port, where the die's edge sees it
[[timing.port]]
name = "phy_tx_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks, resets and test pins
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# inputs that no register reads
[[allow]]
what = "unread_input"
names = ["phy_rx_ack[16]", "phy_rx_ack[17]", "phy_rx_ack[18]", "phy_rx_ack[19]", "phy_rx_ack[20]", "phy_rx_ack[21]", "phy_rx_ack[22]", "phy_rx_ack[23]", "phy_rx_ack[24]", "phy_rx_ack[25]", "phy_rx_ack[26]", "phy_rx_ack[27]", "phy_rx_ack[28]", "phy_rx_ack[29]", "phy_rx_ack[30]"]
reason = "bits 30:16 of the ack word are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the channel registers' writable fields are CHRATE bit 0 and the write-1-to-clear CHSTAT bit 2, so the other write data bits have no register"

# scan_out in the functional modes
# Three of the four chains run on the lclk tree, and their last flops reach
# scan_out, which the functional modes time on fclk only to keep the port
# constrained.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["full", "half"]
reason = "scan_out is read only in shift, so the functional modes leave it untimed and nothing samples it"

# crossings between fclk and the PHY clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_xfifo.wr_gray_q", "u_xfifo.rd_gray_q", "u_xfifo.rd_ptr_q[6]", "u_marker_count.acked*_q"]
reason = "Gray-coded FIFO pointers and marker acked count, which move one step at a time. Synthesis shares the top bit of the read pointer's Gray code and of the acked count with the binary count."

[[crossing]]
scheme = "synchroniser"
from = ["wake_q", "link_busy_q", "u_chan_regs.rate_half_q", "u_chan_reset.xf_rst_q", "u_chan_reset.xreset_ack_q", "u_chan_reset.echo_wait_q", "u_chan_reset.gen_q", "u_lclk_mux.phy_tx_half_q"]
reason = "single-bit requests, acknowledges and status levels, each held until the other side has seen it"

[[crossing]]
scheme = "reset"
from = ["fclk_rst_n", "lclk_rst_n"]
modes = ["full", "half"]
reason = "each reset asserts at any time, alone or with the other, and a reset synchronizer in every clock that it reaches releases it"

# scan is stitched after floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow adds the scan flops and stitches the chains after synthesis"
