# a spare flop on the nearest leaf of a gated core_clk branch, its output
# read by a spare gate; D, SI and SE stay on the group's tie
level ultx_chan

use flop SDFH near leaf core_clk
connect flop/CLK leaf core_clk
use gate NAND2 near flop
connect flop/QN new spare_flop_q
connect gate/A net spare_flop_q
