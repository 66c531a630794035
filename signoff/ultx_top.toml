include = "signoff/ultx_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/ultx_top/results/1_synth.v"
odb = "build/flow/ultx_top/results/6_final.odb"
gds = "build/flow/ultx_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ultx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ultx_top_shift.sdc"]

# the hardened channel, four copies
[[macro]]
name = "ultx_chan"
lef = "build/flow/ultx_chan/results/ultx_chan.lef"
gds = "build/flow/ultx_chan/results/6_final.gds"
lib = { slow = "build/flow/ultx_chan/results/ultx_chan_slow.lib", typical = "build/flow/ultx_chan/results/ultx_chan_typical.lib", fast = "build/flow/ultx_chan/results/ultx_chan_fast.lib" }

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

# the channel's memories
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

# register port
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the host's four-phase request has no clock"

[[crossing]]
scheme = "qualified"
from = ["reg_wr", "reg_addr", "reg_wdata"]
reason = "held by the host from 1 ns before the request until the acknowledge, and captured on the synchronized request's rising edge"

# strobe control to the register block
[[crossing]]
scheme = "synchroniser"
from = ["u_strobe.locked", "u_strobe.early_toggle", "u_strobe.underrun_toggle"]
reason = "lock state and event toggles of the smp_clk domain, read by the core_clk registers"

# register block to strobe control
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.status[5]"]
reason = "the sticky flag of an smp_clk reset alone, set once between core resets, read by the strobe control to halt"

# resets
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "smp_rst_n"]
to = ["u_chan*.core_rst_n", "u_chan*.smp_rst_n"]
reason = "each channel takes the raw resets into reset synchronizers of its own, which the channel's run checks"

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

[[coverage.exclude]]
module = "ultx_grid_writer"
text = ["default: begin"]
reason = "state_t has five codes in three bits, and no transition leads to the other three"

[[coverage.exclude]]
module = "ultx_grid_writer"
text = ["pair_min[0] <= (free[1] < free[0])", "pair_min[1] <= (free[3] < free[2])", "frontier <= (pair_min[1] < pair_min[0])"]
reason = "the four channels are identical and see the same inputs, so in simulation their readers return credits in the same cycles and never differ in position. They part only when the crossing FIFOs' synchronizers resolve in different cycles, which RTL simulation cannot produce."

# runs beyond the main bench's twelve. ratio runs core_clk at 1.808 ns, just
# above the lowest ratio to smp_clk at which the channels keep up with the lanes
[[extra_bench]]
top = "ultx_tb"
files = ["tb/ultx_tb.sv"]
plusargs = ["+test=smp_reset", "+test=ratio", "+test=ctrl_restart", "+test=skip_count", "+test=held_request",
            "+test=early_flush", "+test=skip_then_ready", "+test=early_before_own", "+test=empty_then_ready"]
