# extra steps inside an ORFS run, included by each level's config.mk

.PHONY: do-ultx-abstract do-ultx-image
do-ultx-abstract:
	$(OPENROAD_CMD) $(ULTX_FLOW)/common/abstract.tcl 2>&1 | \
	  tee $(LOG_DIR)/abstract_$(ULTX_ABSTRACT_CORNER).log

# the grid is blended in at 30% and the colours cut to 32 to keep the file small
ULTX_IMAGE_WIDTH ?= 640
ULTX_IMAGE_STAGE ?= 6_final
export ULTX_IMAGE_WIDTH ULTX_IMAGE_STAGE
do-ultx-image:
	QT_QPA_PLATFORM=offscreen $(OPENROAD_CMD) \
	  $(ULTX_FLOW)/common/image.tcl 2>&1 | tee $(LOG_DIR)/image.log
	convert $(OBJECTS_DIR)/image_cells.png $(OBJECTS_DIR)/image_grid.png \
	  -compose blend -define compose:args=30 -composite -colors 32 \
	  -set comment "make flow-images" PNG8:$(ULTX_IMAGE)

# timing repair on the routed database, with its wires extracted; the result
# replaces the routed database that the final stage reads
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone,
# so the ECO keeps 5 ps.
ULTX_ECO_HOLD_MARGIN ?= 5
# Setup keeps 15 ps: the route after the repair moved a path sized to +5 ps
# down to -4.6 ps (eco_top_5).
ULTX_ECO_SETUP_MARGIN ?= 15
# at most this many steps up for a driver of a net over its slew or load limit
ULTX_ECO_SIZE_ROUNDS ?= 4
export ULTX_ECO_HOLD_MARGIN ULTX_ECO_SETUP_MARGIN ULTX_ECO_SIZE_ROUNDS
.PHONY: do-ultx-eco
do-ultx-eco:
	$(OPENROAD_CMD) $(ULTX_FLOW)/common/eco.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco.log
	$(OPENROAD_CMD) $(ULTX_FLOW)/common/eco_route.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco_route.log
	cp $(RESULTS_DIR)/5_4_eco.odb $(RESULTS_DIR)/5_route.odb

# spare cells, placed and fixed after the taps (flow/common/spares.tcl)
export ULTX_SPARE_PITCH  ?= 30
export ULTX_SPARE_CELLS  ?= INVx2 INVx4 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1
export ULTX_SPARE_COPIES ?= 3
export ULTX_SPARE_FLOP   ?= SDFHx1
export ULTX_SPARE_FLOPS  ?= 2
export ULTX_SPARE_FLOP_CLOCK ?= core_clk
export ULTX_SPARE_LEAF_SPAN ?= 30
export ULTX_SPARE_GATES  ?= 1
export ULTX_SPARE_REGION_MARGIN ?= 1.0
export ULTX_SPARE_REGISTER_BLOCK ?=
export ULTX_SPARE_LANE_REGION ?=
export ULTX_REVISION_PATTERN ?= *u_revision_bit*
export ULTX_REVISION_TIES ?= 0
export PRE_FLOORPLAN_TCL = $(ULTX_FLOW)/common/pre_floorplan.tcl
export POST_TAPCELL_TCL  = $(ULTX_FLOW)/common/spares.tcl
export POST_PDN_TCL      = $(ULTX_FLOW)/common/post_pdn.tcl
