ULTX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ULTX_FLOW := $(ULTX_ROOT)/flow
ULTX_KIT  := $(FLOW_HOME)/platforms/asap7
ULTX_CHAN  = $(ULTX_BUILD)/ultx_chan/results
export ULTX_FLOW

export PLATFORM        = asap7
export DESIGN_NAME     = ultx_top
export DESIGN_NICKNAME = ultx_top

# design, with the channel as a black box of its own placed views
export ULTX_RTL ?= $(sort $(wildcard $(ULTX_ROOT)/rtl/common/*.sv)) \
                   $(sort $(wildcard $(ULTX_ROOT)/rtl/chan/*.sv)) \
                   $(sort $(wildcard $(ULTX_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(ULTX_RTL)
export SYNTH_BLACKBOXES = ultx_chan
export ULTX_SDC ?= $(ULTX_ROOT)/constraints/ultx_top_func.sdc
export SDC_FILE = $(ULTX_SDC)

# The channel's own macros are listed for synthesis only, which reads the
# channel's RTL to learn its ports and then keeps it as a black box.
ULTX_CHAN_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_128x64 \
                   fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(ULTX_KIT)/lef/fakeram7_2048x39.lef $(ULTX_CHAN)/ultx_chan.lef
export ADDITIONAL_LIBS = $(ULTX_KIT)/lib/NLDM/fakeram7_2048x39.lib \
                         $(foreach m,$(ULTX_CHAN_MACROS),$(ULTX_KIT)/lib/NLDM/$(m).lib)

# synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(ULTX_FLOW)/common/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ASAP7_USE_VT            = LVT RVT
export CORNER                  = WC

# corners for placement and repair, the channel by its own view of each
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ULTX_CHAN)/ultx_chan_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ULTX_CHAN)/ultx_chan_fast.lib

# floorplan
# outline and corridor are derived in doc/floorplan.rst
export DIE_AREA  ?= 0 0 490.698 365.58
export CORE_AREA ?= 1.08 1.08 489.618 364.5
export FOOTPRINT_TCL       = $(ULTX_FLOW)/ultx_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(ULTX_FLOW)/ultx_top/floorplan.tcl
export ULTX_GRID_GAP      ?= 8
# the lane ports' region at the corridor's east end, beside the lane pins
export ULTX_LANE_REGION_WIDTH  = 20
export ULTX_LANE_REGION_HEIGHT = 40
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(ULTX_FLOW)/ultx_top/pdn.tcl
export MAX_ROUTING_LAYER   = M7
# Clock wires start on M5, so that the trunks' east-west runs take M6: at
# global route the core_clk trunk reached the channel pins in 217 ps from M5
# up (tree_top_grt_3) and in 301 ps from M4 up (tree_top_grt_2).
export MIN_CLK_ROUTING_LAYER = M5

# scan: chains by clock as {clock count first_index}
export ULTX_SCAN_CHAINS  = {core_clk 3 16} {smp_clk 1 19}
export ULTX_SCAN_EXCLUDE ?= *stage1*
# the lane ports end the smp_clk chain beside the lane pins
export ULTX_SCAN_LAST = u_lane_port*
export ULTX_SCAN_OUT_BUFFER  = BUFx2_ASAP7_75t_L
export POST_FLOORPLAN_TCL    = $(ULTX_FLOW)/common/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(ULTX_FLOW)/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(ULTX_FLOW)/common/post_detail_place.tcl

# Spare cells beside the register block and west of the lane ports' region.
# Two of each gate a group bring the spares to about 1.7% of the cells.
export ULTX_SPARE_COPIES         = 2
export ULTX_SPARE_REGISTER_BLOCK = u_regs
export ULTX_SPARE_LANE_REGION    = lane_ports
# the REVISION register's tie cells, one a bit
export ULTX_REVISION_TIES ?= 16

# placement
export PLACE_DENSITY = 0.62
# Global placement diverges once the lane ports' region has settled. With the
# timing-driven rounds it once stopped with GPL-0305 after 23 minutes; without
# them it recovers from its snapshot at 0.108 overflow in three minutes, and
# the tree step and repair carry timing from there.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# core_clk's upper levels and every branch below the top's clock gates are
# built by hand (flow/common/cts_gates.tcl), the builder makes the rest of
# smp_clk, and then each clock gets its trunk to the channels' pins
# (cts_trunk.tcl) and smp_clk its lane leaves (cts_lane.tcl). Repair runs
# only after the SDC is read again.
export PRE_CTS_TCL            = $(ULTX_FLOW)/common/cts_prepare.tcl
export POST_CTS_TCL           = $(ULTX_FLOW)/common/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
                                -repair_clock_nets
export ULTX_CLOCK_MUX_PORTS   = core_clk smp_clk
# most of the top's clock wire is trunk on M7
export ULTX_CLOCK_WIRE_LAYER  = M7
export ULTX_GATE_CLOCKS       = core_clk
export ULTX_STOCK_CLOCKS      = smp_clk
export ULTX_REPORT_CLOCKS     = core_clk smp_clk
export ULTX_GATE_TRUNK_CELL   = BUFx16f_ASAP7_75t_L
export ULTX_GATE_STANDIN_CELL = BUFx12_ASAP7_75t_L
export ULTX_GATE_LEAF_CELL    = BUFx12_ASAP7_75t_L
export ULTX_GATE_CELL         = ICGx3_ASAP7_75t_L
export ULTX_GATE_STOCK_CELL   = ICGx8DC_ASAP7_75t_L
export ULTX_GATE_MEMORY_LEAF_CELL = BUFx16f_ASAP7_75t_L
export ULTX_GATE_GROUP_SINKS  = 64
export ULTX_GATE_HEADS        = 12
export ULTX_GATE_FIRST_WAYS   = 2
export ULTX_GATE_LEAF_SINKS   = 24
export ULTX_GATE_LEAF_FANOUT  = 6
export ULTX_GATE_LEAF_SPAN    = 40
# The top's middles are left unbounded: the channel's 80 um was tried there
# only once, together with other changes (tree_top_21).
export ULTX_GATE_MIDDLE_SPAN  = 1000
L = _ASAP7_75t_L
export ULTX_BALANCE_GATE_CELLS    = ICGx1$(L) ICGx2$(L) ICGx3$(L) ICGx4$(L) ICGx5$(L) \
                                    ICGx6p67DC$(L) ICGx8DC$(L)
export ULTX_BALANCE_STANDIN_CELLS = BUFx4$(L) BUFx6f$(L) BUFx8$(L) BUFx10$(L) BUFx12$(L) BUFx16f$(L)
export ULTX_BALANCE_MIDDLE_CELLS  = BUFx4$(L) BUFx6f$(L) BUFx8$(L) BUFx12$(L) BUFx16f$(L) BUFx24$(L)
export ULTX_BALANCE_LEAF_CELLS    = BUFx4f$(L) BUFx5$(L) BUFx6f$(L) BUFx8$(L) BUFx10$(L) BUFx12$(L) BUFx16f$(L) BUFx24$(L)
# As in the channel, but the common arrival is the partitions' registers'
# (cts_balance.tcl).
export ULTX_BALANCE_TARGET    = 270
export ULTX_BALANCE_TOLERANCE = 3
export ULTX_BALANCE_ROUNDS    = 12
export ULTX_BALANCE_SLEW      = 45
export ULTX_BALANCE_DELAY_CELL  = BUFx4$(L)
export ULTX_BALANCE_DELAY_LIMIT = 4
export ULTX_BALANCE_LATCH_LEVELS = 4
export ULTX_BALANCE_LATCH_REACH  = 40
export ULTX_BALANCE_LATCH_CELLS  = BUFx2$(L) BUFx3$(L) BUFx4$(L)
export ULTX_BUFFERED_TEST_PORTS = test_mode
# the routed top missed hold by up to 7 ps at the fast corner after a repair at
# 10 ps on placement parasitics (top_signoff_2)
export HOLD_SLACK_MARGIN      = 20
# grid memory master, clock pin and hold uncertainty in ps, 25 ps above the
# SDC's, for the part of global route's error that the margin above leaves
# (cts_finish.tcl)
export ULTX_MEMORY_HOLD_UNCERTAINTY = fakeram7_2048x39 clk 33
# repair aims at 80% of the slew limit, since routing added up to 170 ps
export SLEW_MARGIN            = 20
# Timing repair removes no buffer. It removed the repeaters that slew repair
# had put on the precoder's 200 um outputs, which then reached their
# registers at up to 443 ps against 320 (top_route_4's tree step).
export SKIP_BUFFER_REMOVAL    = 1
export SKIP_REPORT_METRICS    = 1
# The ECO on the routed top repairs no hold: sign-off's hold is +9.7 ps and
# shift hold +5.0 ps there (top_signoff_5), and a margin of 10 ps put 7
# buffers on grid memory inputs that pass and none on the path below (eco_top_9).
export ULTX_ECO_HOLD_MARGIN   = 0
# Flat timing reads the stream input s_axis_tvalid to u_gearbox/push 8.6 ps
# worse than the top does through the channels' views (+0.1 against +8.7 ps
# functional, -0.8 against +0.5 ps shift, fast corner, checks_6), since the
# ports' budgets count from the mean register arrival of the whole hierarchy,
# where push clocks 60 ps after it. The ECO puts one delay cell ahead of it.
export ULTX_ECO_DELAY_PINS    = u_frontend/u_gearbox/push*_SDFF_PP0_/D
export ULTX_ECO_DELAY_CELL    = BUFx2_ASAP7_75t_R
# The ECO sizes the top's own core_clk tree again on the routed wires
# (eco_clock.tcl) and centres its registers this much after the partitions'
# pins plus their view's latency. In make_signoff_12 the channels' registers
# came out 13.3 ps after that sum on average, and the flat skew pairs were
# lowest with the top's registers centred 3 to 6 ps before the channels'
# mean, given a range of 40 ps or less (read on that run's dump).
export ULTX_ECO_CLOCK            = core_clk
export ULTX_ECO_CLOCK_ALLOWANCE  = 9
export ULTX_ECO_CLOCK_PASSES     = 3

# trunks to the channels' clock pins and the shift clock's branch
export ULTX_PARTITION_MASTER  = ultx_chan
export ULTX_PARTITION_CLOCKS  = core_clk smp_clk
export ULTX_PARTITION_LATENCY ?= $(ULTX_CHAN)/ultx_chan_slow_latency.tcl
# BUFx12f every 150 um reached the channel pins in 235 ps, BUFx16f in 241 and
# BUFx24, whose input loads the stage before it, in 258 (trials on
# tree_top_14's placement)
export ULTX_TRUNK_CELL        = BUFx12f$(L)
export ULTX_TRUNK_SPACING     = 150
# minimum width and twice the spacing on M5 to M7. A double-width M5 wire
# left rectangle-only violations at its vias that detailed routing could not
# mend (top_route_4), and a double-width jog across the layer's direction
# broke M6.W.3 and M7.W.3, which allow no even multiple of the minimum width
# there (make_signoff_6 on M6, make_signoff_15 on M7).
export ULTX_TRUNK_NDR_WIDTH   = M5 0.024 M6 0.032 M7 0.032
export ULTX_TRUNK_NDR_SPACING = M5 0.048 M6 0.064 M7 0.064
export ULTX_LEVEL_CLOCKS      = core_clk
# The top's registers are aimed this much after the channels' registers, in
# late arrival at the slow corner, by the root trim of cts_trunk.tcl. On the
# routed layouts of make_signoff_7 (make check-clocks) the top's registers
# came out at a late mean of 495.0 ps against the channels' 504.0 ps, where
# the tree step had read them 1.3 ps early (501.7 against 503.0 ps): routing
# moved them 7.7 ps. The flat skew pairs the channels' latest registers with
# the top's earliest, and a uniform shift of the top's leaves, read on that
# run's dump with the check's pairing, levels its two worst pairs at 8.1 ps
# late (96.5 ps against 103.6 ps; below 100 ps from 4.7 to 11.6 ps), which
# leaves the top's mean 0.9 ps before the channels'. 7.7 - 0.9 = 6.8 ps.
# Raising the balance's common arrival instead (same figure, cts_balance.tcl)
# rebuilt the tree wider: 491.8 to 523.1 ps against 486.4 to 512.6 ps.
export ULTX_LEVEL_ALLOWANCE   = 7
# root cells the trim chooses among, each moving the top's 4,057 registers as
# one, by -3.4, +2.3, +5.2, +6.9 and +11.3 ps from BUFx16f on that placement
export ULTX_ROOT_CELLS        = BUFx12f$(L) BUFx16f$(L) BUFx6f$(L) BUFx10$(L) BUFx24$(L) BUFx8$(L)
export ULTX_DELAY_CELL        = BUFx4$(L)
export ULTX_DELAY_STEP        = 25
# sizes of the last delay stage, which the trim tries with every root cell
export ULTX_LEVEL_CELLS       = BUFx4$(L) BUFx6f$(L) BUFx8$(L) BUFx12f$(L) BUFx16f$(L)
export ULTX_SHIFT_BRANCH      = scan_clk u_smp_clock_mux/*

# lane ports
export ULTX_LANE_CLOCK        = smp_clk
export ULTX_LANE_PORTS        = u_lane_port*
export ULTX_LANE_OUTPUTS      = lane*_data* lane*_frame fwd_clk*
# timed by sign-off alone, one corner at a time (cts_finish.tcl)
export ULTX_FORWARDED_CLOCKS  = fwd_clk*
export ULTX_LANE_GROUP_CELL   = BUFx16f$(L)
export ULTX_LANE_LEAF_CELL    = BUFx12$(L)
export ULTX_LANE_FLOP_CELL    = SDFHx4$(L)
export ULTX_LANE_PORT_CELL    = BUFx6f$(L)
export ULTX_LANE_INVERTER_CELL = INVx4$(L)
# room for the end caps at the core's east edge
export ULTX_LANE_EDGE_MARGIN  = 0.5
# Three stages of RVT put the data about 26 ps ahead of the forwarded clock's
# fall at the slow corner. With two LVT of them the data kept less than 10 ps
# from the window's late side in two lanes (tree_top_13), and with two stages
# the data changed with the fall (tree_top_10).
export ULTX_LANE_DELAY_CELLS  = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R

# the channels' layout is merged in, and the register files have none in the kit
export ADDITIONAL_GDS  = $(ULTX_CHAN)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# layout picture: the supply straps drawn over the cells
export ULTX_IMAGE_LAYERS = M4 M5 M6 M7

include $(ULTX_FLOW)/common/rules.mk
