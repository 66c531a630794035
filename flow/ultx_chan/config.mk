ULTX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ULTX_FLOW := $(ULTX_ROOT)/flow
ULTX_KIT  := $(FLOW_HOME)/platforms/asap7
export ULTX_FLOW

export PLATFORM        = asap7
export DESIGN_NAME     = ultx_chan
export DESIGN_NICKNAME = ultx_chan

# design
export ULTX_RTL ?= $(sort $(wildcard $(ULTX_ROOT)/rtl/common/*.sv)) \
                   $(sort $(wildcard $(ULTX_ROOT)/rtl/chan/*.sv))
export VERILOG_FILES = $(ULTX_RTL)
export ULTX_SDC ?= $(ULTX_ROOT)/constraints/ultx_chan_func.sdc
export SDC_FILE = $(ULTX_SDC)

ULTX_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_128x64 \
              fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(ULTX_MACROS),$(ULTX_KIT)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(ULTX_MACROS),$(ULTX_KIT)/lib/NLDM/$(m).lib)

# synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(ULTX_FLOW)/common/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ASAP7_USE_VT            = LVT RVT
export CORNER                  = WC

# corners for placement and repair
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner is only written into the top's view of the channel
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# outline and gaps are derived in doc/floorplan.rst
export DIE_AREA  ?= 0 0 193.752 150.12
export CORE_AREA ?= 1.08 1.08 192.672 149.04
export FOOTPRINT_TCL       = $(ULTX_FLOW)/ultx_chan/pins.tcl
export MACRO_PLACEMENT_TCL = $(ULTX_FLOW)/ultx_chan/floorplan.tcl
export ULTX_MACRO_GAP     ?= 6.0
export ULTX_MACRO_ORDER ?= *g_pair?3?*u_second* *g_pair?4?*u_first* *g_pair?4?*u_second* \
                           *g_pair?5?*u_first* *g_pair?5?*u_second* *g_pair?6?*u_first* \
                           *g_pair?6?*u_ram_lower* *g_pair?6?*u_ram_upper* \
                           *u_replay* *u_fifo*
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(ULTX_FLOW)/ultx_chan/pdn.tcl
export MAX_ROUTING_LAYER   = M6

# scan: chains by clock as {clock count first_index}
export ULTX_SCAN_CHAINS  = {core_clk 3 0} {smp_clk 1 3}
export ULTX_SCAN_EXCLUDE ?= *stage1*
export ULTX_SCAN_OUT_BUFFER  = BUFx2_ASAP7_75t_L
export POST_FLOORPLAN_TCL    = $(ULTX_FLOW)/common/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(ULTX_FLOW)/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(ULTX_FLOW)/common/post_detail_place.tcl

# Spare cells on the grid and beside the tree's root only, since the channel
# has no register block, no lane region and no revision register. Four of
# each gate a group bring the spares to about 1.4% of the cells.
export ULTX_SPARE_COPIES  = 4
export ULTX_REVISION_TIES = 0

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# core_clk's upper levels and every branch below its clock gates are built by
# hand (flow/common/cts_gates.tcl), because the builder puts the gates on a
# tree of their own and gives large gated branches one level more than small
# ones. smp_clk is left to the builder. BUFx12 and BUFx16f throughout, sized
# on M5's resistance, and repair runs only after the SDC is read again.
export PRE_CTS_TCL            = $(ULTX_FLOW)/common/cts_prepare.tcl
export POST_CTS_TCL           = $(ULTX_FLOW)/common/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
                                -repair_clock_nets
export ULTX_CLOCK_MUX_PORTS   =
export ULTX_CLOCK_WIRE_LAYER  = M5
export ULTX_GATE_CLOCKS       = core_clk
export ULTX_STOCK_CLOCKS      = smp_clk
export ULTX_REPORT_CLOCKS     = core_clk smp_clk
export ULTX_PARTITION_MASTER  =
export ULTX_GATE_TRUNK_CELL   = BUFx16f_ASAP7_75t_L
export ULTX_GATE_STANDIN_CELL = BUFx12_ASAP7_75t_L
export ULTX_GATE_LEAF_CELL    = BUFx12_ASAP7_75t_L
# ICGx1 from synthesis is too weak to drive the middle buffers of a branch
export ULTX_GATE_CELL         = ICGx3_ASAP7_75t_L
export ULTX_GATE_STOCK_CELL   = ICGx8DC_ASAP7_75t_L
export ULTX_GATE_MEMORY_LEAF_CELL = BUFx16f_ASAP7_75t_L
export ULTX_GATE_GROUP_SINKS  = 64
export ULTX_GATE_HEADS        = 12
# Four ways at the first level made the pin's buffer drive four wires of 60
# to 110 um, and the mean and skew rose to 316.8 and 126.6 ps (tree_chan_10).
export ULTX_GATE_FIRST_WAYS   = 2
export ULTX_GATE_LEAF_SINKS   = 24
export ULTX_GATE_LEAF_FANOUT  = 6
export ULTX_GATE_LEAF_SPAN    = 40
export ULTX_GATE_MIDDLE_SPAN  = 80
L = _ASAP7_75t_L
export ULTX_BALANCE_GATE_CELLS    = ICGx1$(L) ICGx2$(L) ICGx3$(L) ICGx4$(L) ICGx5$(L) \
                                    ICGx6p67DC$(L) ICGx8DC$(L)
export ULTX_BALANCE_STANDIN_CELLS = BUFx4$(L) BUFx6f$(L) BUFx8$(L) BUFx10$(L) BUFx12$(L) BUFx16f$(L)
export ULTX_BALANCE_MIDDLE_CELLS  = BUFx4$(L) BUFx6f$(L) BUFx8$(L) BUFx12$(L) BUFx16f$(L) BUFx24$(L)
export ULTX_BALANCE_LEAF_CELLS    = BUFx4f$(L) BUFx5$(L) BUFx6f$(L) BUFx8$(L) BUFx10$(L) BUFx12$(L) BUFx16f$(L) BUFx24$(L)
# Branches later than 270 ps behind the pin are sped up over six rounds, the
# common arrival is then the one below which nine tenths of the branches lie,
# and six rounds of leaves bring the others within 3 ps of it. The median branch
# left 99.4 ps of skew with the derates (tree_chan_20). Tree cells keep the
# slow corner's clock pin slew within 45 ps on estimates, which routing
# raised by up to a third.
export ULTX_BALANCE_TARGET    = 270
export ULTX_BALANCE_TOLERANCE = 3
export ULTX_BALANCE_ROUNDS    = 12
export ULTX_BALANCE_QUANTILE  = 0.9
export ULTX_BALANCE_SLEW      = 45
export ULTX_BALANCE_DELAY_CELL  = BUFx4$(L)
export ULTX_BALANCE_DELAY_LIMIT = 4
export ULTX_BALANCE_LATCH_LEVELS = 4
export ULTX_BALANCE_LATCH_REACH  = 40
export ULTX_BALANCE_LATCH_CELLS  = BUFx2$(L) BUFx3$(L) BUFx4$(L)
export ULTX_BUFFERED_TEST_PORTS =
# At 25 ps the repair put 469 hold buffers into the gaps beside the register
# files at the west end, and global routing overflowed there (chan_route_3).
export HOLD_SLACK_MARGIN      = 10
# repair aims at 80% of the slew limit: one scan input reached 349 ps (chan_signoff_2)
export SLEW_MARGIN            = 20
export SKIP_REPORT_METRICS    = 1

# the register files have no layout of their own in the kit
export GDS_ALLOW_EMPTY = fake.*

# layout picture: the supply straps drawn over the cells
export ULTX_IMAGE_LAYERS = M4 M5 M6

include $(ULTX_FLOW)/common/rules.mk
