include = "signoff/ultx_chan.limits.toml"
design = "designs/ultx_chan.json"

[files]
synth = "build/flow/ultx_chan/results/1_synth.v"
odb = "build/flow/ultx_chan/results/6_final.odb"
gds = "build/flow/ultx_chan/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ultx_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ultx_chan_shift.sdc"]

# port budgets of the channel's own pins
# a path between the levels has 700 ps of logic and wire, of which the channel
# takes 200 ps and the top 500 ps, so each port delay is the top's 500 ps plus
# 40 ps of clock-to-output or setup and 20 ps of skew between the levels
[[timing.port]]
name = "gin_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lane_busy"
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lane_ready"
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# the lane port at the top captures each lane bit after up to 250 um of
# corridor (about 200 ps), 40 ps of setup and 60 ps of skew between the trees
[[timing.port]]
name = "lane_data*"
modes = ["func"]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "lane_frame"
modes = ["func"]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# the kit ships only an empty stub of this one and wrong ports on the register files
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# the grid macros of the top, which the shared bench also simulates
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the chains' lockup latches, at each chain's ends and wherever a chain passes between clock trees, hold shift data for half a period after the edge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "flops are swapped for scan flops after floorplan and stitched after global placement"

# crossing FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.read_binary[5]"]
reason = "Gray-coded pointers, one bit changing per write or read, and the read pointer's top bit, which synthesis shares with its binary count"

# discard request and resets seen by the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_tx.drop_toggle"]
reason = "one toggle per dropped symbol, far slower than core_clk"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "smp_rst_n"]
reason = "asynchronous resets, asserted at once and released through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "smp_rst_n"]
reason = "the tester holds both resets high while the chains shift"

# coverage points that no port test reaches
[[coverage.exclude]]
module = "ultx_twiddle_*"
text = ["default: value = '0;"]
reason = "the octant fold in ultx_ifft_coefficient keeps the table index at SIZE/8 or below, and every such index has its own entry"

# registers that synthesis renames or removes
[[retimed]]
registers = ["u_ifft.*.g_line.u_line.cells*"]
reason = "synthesis names the last stage of each flop delay line after the line's output (line_out), so the stages no longer match by name"

[[retimed]]
registers = ["u_rotator.u_multiply.sum_*", "u_ifft.*.u_multiply.sum_*"]
reason = "synthesis drops the low bits of each complex multiplier's sums, which the rounding never reads, and restructures the rest of the partial-product tree"

# runs beyond the main bench's twelve. ratio runs core_clk at 1.808 ns, just
# above the lowest ratio to smp_clk at which the channels keep up with the lanes
[[extra_bench]]
top = "ultx_tb"
files = [
  "rtl/common/ultx_tie.sv",
  "rtl/top/ultx_csa_tree.sv",
  "rtl/top/ultx_dmrs.sv",
  "rtl/top/ultx_frontend.sv",
  "rtl/top/ultx_gearbox.sv",
  "rtl/top/ultx_gold.sv",
  "rtl/top/ultx_grid_ram.sv",
  "rtl/top/ultx_grid_reader.sv",
  "rtl/top/ultx_grid_write_buffer.sv",
  "rtl/top/ultx_grid_writer.sv",
  "rtl/top/ultx_lane_port.sv",
  "rtl/top/ultx_layer_map.sv",
  "rtl/top/ultx_mapper.sv",
  "rtl/top/ultx_precoder.sv",
  "rtl/top/ultx_prefix_adder.sv",
  "rtl/top/ultx_read_control.sv",
  "rtl/top/ultx_regs.sv",
  "rtl/top/ultx_scrambler.sv",
  "rtl/top/ultx_sequencer.sv",
  "rtl/top/ultx_strobe.sv",
  "rtl/top/ultx_top.sv",
  "tb/ultx_tb.sv"
]
plusargs = ["+test=smp_reset", "+test=ratio", "+test=skip_then_ready", "+test=early_before_own",
            "+test=empty_then_ready"]
