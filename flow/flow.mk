# physical flow of both levels, through ORFS in $(FLOW_HOME)

FLOW_BUILD ?= build/flow
FLOW_CORES ?= 6
ULTX_ABS := $(abspath .)

# the platform's own list plus DFFHQx4, which has no scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS for one level, with every output under $(FLOW_BUILD)/LEVEL
define orfs_level
$(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ULTX_ABS)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(FLOW_BUILD))/$(1) \
  RESULTS_DIR=$(abspath $(FLOW_BUILD))/$(1)/results \
  LOG_DIR=$(abspath $(FLOW_BUILD))/$(1)/logs \
  REPORTS_DIR=$(abspath $(FLOW_BUILD))/$(1)/reports \
  OBJECTS_DIR=$(abspath $(FLOW_BUILD))/$(1)/objects \
  ULTX_SCAN_DIR=$(abspath $(FLOW_BUILD))/$(1)/scan \
  ULTX_BUILD=$(abspath $(FLOW_BUILD)) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
endef

CHAN_ORFS = $(call orfs_level,ultx_chan)
TOP_ORFS  = $(call orfs_level,ultx_top)
CHAN_RESULTS = $(FLOW_BUILD)/ultx_chan/results
TOP_RESULTS  = $(FLOW_BUILD)/ultx_top/results

.PHONY: chan-synth chan-floorplan chan-place chan-dplace chan-abstract
.PHONY: top-synth top-floorplan top-place top-dplace
.PHONY: chan-image top-image flow-images signoff

chan-synth:
	$(CHAN_ORFS) synth
	cp $(CHAN_RESULTS)/1_2_yosys.v $(CHAN_RESULTS)/1_synth.v

chan-floorplan: chan-synth
	$(CHAN_ORFS) floorplan

chan-place: chan-floorplan
	$(CHAN_ORFS) 3_3_place_gp

chan-dplace: chan-place
	$(CHAN_ORFS) place

# LEF and one Liberty a corner from the placed channel, each corner in its own
# session. The top's database is rebuilt whenever the LEF changes, so the views
# are written only when the placement is newer, and the LEF comes last.
CHAN_VIEWS = $(CHAN_RESULTS)/ultx_chan.lef

chan-abstract: chan-dplace
	$(MAKE) --no-print-directory $(CHAN_VIEWS)

$(CHAN_VIEWS): $(CHAN_RESULTS)/3_place.odb
	$(CHAN_ORFS) ULTX_ABSTRACT_CORNER=slow do-ultx-abstract
	$(CHAN_ORFS) ULTX_ABSTRACT_CORNER=typical do-ultx-abstract
	$(CHAN_ORFS) ULTX_ABSTRACT_CORNER=fast do-ultx-abstract

# the top's netlist needs no channel views, its database does
top-synth:
	$(TOP_ORFS) $(abspath $(TOP_RESULTS))/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

top-floorplan: top-synth chan-abstract
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) 3_3_place_gp

top-dplace: top-place
	$(TOP_ORFS) place

# layout pictures of the placed levels
chan-image:
	$(CHAN_ORFS) ULTX_IMAGE=$(ULTX_ABS)/doc/images/ultx_chan_place.png do-ultx-image

top-image:
	$(TOP_ORFS) ULTX_IMAGE=$(ULTX_ABS)/doc/images/ultx_top_place.png do-ultx-image

flow-images: chan-image top-image

# routing and sign-off of both levels follow the placement
signoff:
	@echo "make signoff: the flow stops at placement for now" >&2
	@false
