# physical flow of both levels, through ORFS in $(FLOW_HOME)

FLOW_BUILD ?= build/flow
FLOW_CORES ?= 6
ULTX_ABS := $(abspath .)

# the platform's own list plus DFFHQx4, which has no scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS for one level, with every output under $(FLOW_BUILD)/LEVEL
# The flow's own drop analysis is left out: it stops the final stage at the
# first unconnected rail, and the sign-off command judges the grid and the drop.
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
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=
endef

CHAN_ORFS = $(call orfs_level,ultx_chan)
TOP_ORFS  = $(call orfs_level,ultx_top)
CHAN_RESULTS = $(FLOW_BUILD)/ultx_chan/results
TOP_RESULTS  = $(FLOW_BUILD)/ultx_top/results

# stage inputs, by content
# A stage is rebuilt when one of its files changes, and the dates of a fresh
# checkout rebuild nothing (scripts/stage_stamp.py).
comma := ,
empty :=
space := $(empty) $(empty)
join_files = $(subst $(space),$(comma),$(strip $(1)))
COMMON_RTL = $(sort $(wildcard rtl/common/*.sv))
CHAN_RTL   = $(COMMON_RTL) $(sort $(wildcard rtl/chan/*.sv))
TOP_RTL    = $(CHAN_RTL) $(sort $(wildcard rtl/top/*.sv))
SCAN_HOOKS = flow/common/post_floorplan.tcl flow/common/post_global_place.tcl \
             flow/common/post_detail_place.tcl flow/common/scan.tcl
SPARE_HOOKS = flow/common/pre_floorplan.tcl flow/common/spares.tcl flow/common/post_pdn.tcl
CTS_HOOKS  = $(wildcard flow/common/cts_*.tcl)
ROUTE_HOOKS =
define level_stages
synth=$(call join_files,$(2) flow/common/synth.tcl flow/$(1)/config.mk flow/common/rules.mk constraints/$(1)_func.sdc) \
floorplan=$(call join_files,$(wildcard flow/$(1)/*.tcl) $(SCAN_HOOKS) $(SPARE_HOOKS) $(3)) \
place=$(call join_files,$(SCAN_HOOKS)) \
cts=$(call join_files,$(CTS_HOOKS) $(5)) \
grt=$(call join_files,$(ROUTE_HOOKS)) \
route=$(call join_files,$(ROUTE_HOOKS)) \
eco=$(call join_files,$(6)) \
final=$(call join_files,$(4))
endef
CHAN_TIMING_VIEWS = $(CHAN_RESULTS)/ultx_chan_slow.lib $(CHAN_RESULTS)/ultx_chan_typical.lib \
                    $(CHAN_RESULTS)/ultx_chan_fast.lib $(CHAN_RESULTS)/ultx_chan_slow_latency.tcl
CHAN_STAGES = $(call level_stages,ultx_chan,$(CHAN_RTL),,,)
TOP_STAGES  = $(call level_stages,ultx_top,$(TOP_RTL),$(CHAN_RESULTS)/ultx_chan.lef,\
                $(wildcard $(CHAN_RESULTS)/6_final.gds),$(CHAN_TIMING_VIEWS),\
                $(wildcard flow/common/eco*.tcl))
CHAN_STAMP = @python3 scripts/stage_stamp.py save $(CHAN_RESULTS) $(CHAN_STAGES)
TOP_STAMP  = @python3 scripts/stage_stamp.py save $(TOP_RESULTS) $(TOP_STAGES)

.PHONY: chan-synth chan-floorplan chan-place chan-dplace chan-cts chan-grt chan-route
.PHONY: chan-final chan-views chan-abstract
.PHONY: top-synth top-floorplan top-place top-dplace top-cts top-grt top-route top-eco top-final
.PHONY: chan-image top-image flow-images signoff chan-redo top-redo chan-stamp top-stamp

# the netlist is copied under the name sign-off reads, keeping its date so
# that later stages are not rebuilt
chan-synth:
	@python3 scripts/stage_stamp.py prepare $(CHAN_RESULTS) $(CHAN_STAGES)
	$(CHAN_ORFS) synth
	cmp -s $(CHAN_RESULTS)/1_2_yosys.v $(CHAN_RESULTS)/1_synth.v || \
	  cp -p $(CHAN_RESULTS)/1_2_yosys.v $(CHAN_RESULTS)/1_synth.v
	$(CHAN_STAMP)

chan-floorplan: chan-synth
	$(CHAN_ORFS) floorplan
	$(CHAN_STAMP)

chan-place: chan-floorplan
	$(CHAN_ORFS) 3_3_place_gp
	$(CHAN_STAMP)

chan-dplace: chan-place
	$(CHAN_ORFS) place
	$(CHAN_STAMP)

chan-cts: chan-dplace
	$(CHAN_ORFS) cts
	$(CHAN_STAMP)

chan-grt: chan-cts
	$(CHAN_ORFS) grt
	$(CHAN_STAMP)

chan-route: chan-grt
	$(CHAN_ORFS) route
	$(CHAN_STAMP)

# ORFS's finish merges the GDS again whenever it runs (the merge depends on a
# phony target), which gives the file a new hash from the same database, so a
# kept final stage, whose GDS is there after the stage keeper's prepare, is
# left alone
chan-final: chan-route
	test -f $(CHAN_RESULTS)/6_final.gds || $(CHAN_ORFS) finish
	$(CHAN_STAMP)

# LEF and one Liberty a corner, each corner in a session of its own, from the
# routed channel with its extracted parasitics (CHAN_VIEW_STAGE=3_place gives
# early views from the placement, 4_cts from the clock tree). The LEF comes
# last, because the top's database is rebuilt when it changes.
CHAN_VIEW_STAGE ?= 6_final
CHAN_VIEW_SOURCE = $(CHAN_RESULTS)/$(CHAN_VIEW_STAGE).odb
CHAN_VIEWS = $(CHAN_RESULTS)/ultx_chan.lef

chan-views: $(if $(filter 3_place,$(CHAN_VIEW_STAGE)),chan-dplace,$(if $(filter 4_cts,$(CHAN_VIEW_STAGE)),chan-cts,chan-final))
	$(MAKE) --no-print-directory $(CHAN_VIEWS)

chan-abstract: chan-views

$(CHAN_VIEWS): $(CHAN_VIEW_SOURCE)
	$(CHAN_ORFS) ULTX_ABSTRACT_SOURCE=$(CHAN_VIEW_STAGE) ULTX_ABSTRACT_CORNER=slow do-ultx-abstract
	$(CHAN_ORFS) ULTX_ABSTRACT_SOURCE=$(CHAN_VIEW_STAGE) ULTX_ABSTRACT_CORNER=typical do-ultx-abstract
	$(CHAN_ORFS) ULTX_ABSTRACT_SOURCE=$(CHAN_VIEW_STAGE) ULTX_ABSTRACT_CORNER=fast do-ultx-abstract

# the top's netlist needs no channel views, its database does
top-synth:
	@python3 scripts/stage_stamp.py prepare $(TOP_RESULTS) $(TOP_STAGES)
	$(TOP_ORFS) $(abspath $(TOP_RESULTS))/1_2_yosys.v
	cmp -s $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v || \
	  cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v
	$(TOP_STAMP)

# the channel's views come first, so that the stamps see their content
top-floorplan: chan-views
	$(MAKE) --no-print-directory top-synth
	$(TOP_ORFS) floorplan
	$(TOP_STAMP)

top-place: top-floorplan
	$(TOP_ORFS) 3_3_place_gp
	$(TOP_STAMP)

top-dplace: top-place
	$(TOP_ORFS) place
	$(TOP_STAMP)

top-cts: top-dplace
	$(TOP_ORFS) cts
	$(TOP_STAMP)

top-grt: top-cts
	$(TOP_ORFS) grt
	$(TOP_STAMP)

top-route: top-grt
	$(TOP_ORFS) route
	$(TOP_STAMP)

# timing and slew repair on the routed top with its extracted wires, once a
# route (flow/common/eco*.tcl); it replaces the routed database that the
# final stage reads
top-eco: top-route
	test -f $(TOP_RESULTS)/5_4_eco.odb || $(TOP_ORFS) do-ultx-eco
	$(TOP_STAMP)

top-final: top-eco
	test -f $(TOP_RESULTS)/6_final.gds || $(TOP_ORFS) finish
	$(TOP_STAMP)

# layout pictures
chan-image:
	$(CHAN_ORFS) ULTX_IMAGE=$(ULTX_ABS)/doc/images/ultx_chan.png do-ultx-image

top-image:
	$(TOP_ORFS) ULTX_IMAGE=$(ULTX_ABS)/doc/images/ultx_top.png do-ultx-image

flow-images: chan-image top-image

# stamps of what exists now, after a stage was built by hand
chan-stamp:
	$(CHAN_STAMP)

top-stamp:
	$(TOP_STAMP)

# one stage again, whatever the dates say: make chan-redo STAGE=cts
chan-redo:
	$(CHAN_ORFS) do-$(STAGE)

top-redo:
	$(TOP_ORFS) do-$(STAGE)

# any ORFS target of a level: make chan-orfs TARGET=gds
chan-orfs:
	$(CHAN_ORFS) $(TARGET)

top-orfs:
	$(TOP_ORFS) $(TARGET)

# sign-off of both levels from the sources: the flow to GDS, the channel's
# views, then the sign-off command and the project's own checks. The channel's
# sign-off run goes on beside the top's flow, and the top's beside the checks,
# once the channel's has ended, since the top's check of levels reads the
# channel's run of the same GDS. Every step runs, and the target fails at the
# end if any of them failed. The runs write the record, so release runs
# (signoff run --release) come after, each in a run of its own.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_RUN_JOBS ?= $(FLOW_CORES)
# the top's run, whose DRC takes most of it, has the machine to itself but for
# the checks
TOP_SIGNOFF_RUN_JOBS ?= $(SIGNOFF_RUN_JOBS)
signoff_level = { $(SIGNOFF) run signoff/$(1).toml -j $(2) --record \
  --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1; echo $$? > $(SIGNOFF_OUT)/$(1).status; }

signoff:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/*.status
	$(MAKE) --no-print-directory chan-views
	status=0; \
	$(call signoff_level,ultx_chan,$(SIGNOFF_RUN_JOBS)) & \
	if $(MAKE) --no-print-directory top-final; then \
	  { until [ -f $(SIGNOFF_OUT)/ultx_chan.status ]; do sleep 10; done; \
	    $(call signoff_level,ultx_top,$(TOP_SIGNOFF_RUN_JOBS)); } & \
	  for check in checks scan-shift xcheck; do \
	    $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/$$check.log 2>&1 || status=1; \
	    echo "$$check: $$(tail -1 $(SIGNOFF_OUT)/$$check.log)"; \
	  done; \
	else \
	  status=1; \
	fi; \
	wait; \
	for level in ultx_chan ultx_top; do \
	  tail -1 $(SIGNOFF_OUT)/$$level.log 2>/dev/null || echo "$$level: no sign-off run"; \
	  [ "$$(cat $(SIGNOFF_OUT)/$$level.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	exit $$status
