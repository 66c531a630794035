FLOW_BUILD ?= build/flow
SIGNOFF_OUT ?= build/signoff
HANDOFF_OUT ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT).work
HANDOFF_THREADS ?= 3
HANDOFF_TIMEOUT ?= 1h

# Everything is taken from the routed levels and their sign-off runs as they
# stand. Nothing here depends on a flow target, so a missing or stale input
# stops the hand-off instead of starting the flow again.
HANDOFF_LEVELS = ultx_chan ultx_top
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_slow_SIGNOFF = SS
HANDOFF_typical_SIGNOFF = TT
HANDOFF_fast_SIGNOFF = FF
HANDOFF_slow_LIBS = $(call corner_libs,SS) $(CHECKS_MACRO_LIBS)
HANDOFF_typical_LIBS = $(call corner_libs,TT) $(CHECKS_MACRO_LIBS)
HANDOFF_fast_LIBS = $(call corner_libs,FF) $(CHECKS_MACRO_LIBS)

handoff_results = $(FLOW_BUILD)/$(1)/results
handoff_signoff = $(SIGNOFF_OUT)/$(1)
handoff_spef = $(or $(wildcard $(call handoff_signoff,$(1))/parasitics/$(HANDOFF_$(2)_SIGNOFF).spef),\
  $(call handoff_results,$(1))/6_final.spef)

# the top's Liberty, one openroad session a corner, and its abstract when the
# flow wrote none
HANDOFF_TOP_ODB = $(call handoff_results,ultx_top)/6_final.odb
HANDOFF_TOP_LEF = $(or $(wildcard $(call handoff_results,ultx_top)/ultx_top.lef),$(HANDOFF_OUT)/ultx_top/ultx_top.lef)
HANDOFF_TOP_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/ultx_top/ultx_top_$(corner).lib)
HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -exit -no_init -threads $(HANDOFF_THREADS)

define handoff_top_view
$(HANDOFF_OUT)/ultx_top/ultx_top_$(1).lib: $(HANDOFF_TOP_ODB) $(call handoff_spef,ultx_top,$(1)) \
    $(FLOW_BUILD)/ultx_chan/results/ultx_chan_$(1).lib $(CHECKS_func_SDC) scripts/handoff_view.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_CORNER=$(1) HANDOFF_DESIGN=ultx_top \
	  HANDOFF_LIBS='$(HANDOFF_$(1)_LIBS) $(FLOW_BUILD)/ultx_chan/results/ultx_chan_$(1).lib' \
	  HANDOFF_SDC=$(CHECKS_func_SDC) HANDOFF_SPEF=$(call handoff_spef,ultx_top,$(1)) \
	  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LIB=$$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_view.tcl > $(HANDOFF_WORK)/ultx_top_$(1).log 2>&1
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(corner))))

$(HANDOFF_OUT)/ultx_top/ultx_top.lef: $(HANDOFF_TOP_ODB) scripts/handoff_view.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_LEF=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_view.tcl > $(HANDOFF_WORK)/ultx_top_lef.log 2>&1

# Each view is NAME=SOURCE, or the flow's own file where a sign-off run with
# --only left the netlist or the parasitics out.
# The SDC of each mode and corner is the one that sign-off wrote after reading.
handoff_level_views = \
  $(1)/$(1).odb=$(call handoff_results,$(1))/6_final.odb \
  $(1)/$(1).gds=$(call handoff_results,$(1))/6_final.gds \
  $(1)/$(1).v=$(call handoff_signoff,$(1))/layout/final.v,$(call handoff_results,$(1))/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(1)/$(1)_$(corner).spef=$(call handoff_spef,$(1),$(corner)) \
    $(foreach mode,$(HANDOFF_MODES), \
      $(1)/$(1)_$(mode)_$(corner).sdc=$(call handoff_signoff,$(1))/timing/$(mode)/$(HANDOFF_$(corner)_SIGNOFF)/effective.sdc))
HANDOFF_VIEWS = $(call handoff_level_views,ultx_chan) $(call handoff_level_views,ultx_top) \
  ultx_chan/ultx_chan.lef=$(call handoff_results,ultx_chan)/ultx_chan.lef \
  $(foreach corner,$(HANDOFF_CORNERS),ultx_chan/ultx_chan_$(corner).lib=$(call handoff_results,ultx_chan)/ultx_chan_$(corner).lib) \
  ultx_top/ultx_top.lef=$(HANDOFF_TOP_LEF) \
  $(foreach corner,$(HANDOFF_CORNERS),ultx_top/ultx_top_$(corner).lib=$(HANDOFF_OUT)/ultx_top/ultx_top_$(corner).lib)

.PHONY: handoff
handoff: $(HANDOFF_TOP_LIBS) $(filter $(HANDOFF_OUT)/%,$(HANDOFF_TOP_LEF))
	python3 scripts/handoff.py --out $(HANDOFF_OUT) --flow $(FLOW_BUILD) --written-from $(CHECKS_func_SDC) \
	  $(foreach level,$(HANDOFF_LEVELS),--judged $(SIGNOFF_OUT)/$(level)/report.json) $(HANDOFF_VIEWS)

# The hand-off must fail on an empty view, a missing one, a layout other than
# the one that sign-off judged, and constraints of a written view that differ
# from the judged ones, and pass once all four are mended.
HANDOFF_SELFTEST ?= $(HANDOFF_WORK)/selftest
HANDOFF_SELFTEST_RESULTS = $(HANDOFF_SELFTEST)/flow/ultx_chan/results
handoff_selftest_run = python3 scripts/handoff.py --out $(HANDOFF_SELFTEST)/out --flow $(HANDOFF_SELFTEST)/flow \
  --judged $(HANDOFF_SELFTEST)/report.json --written-from $(HANDOFF_SELFTEST)/view.sdc \
  ultx_chan/ultx_chan.gds=$(HANDOFF_SELFTEST_RESULTS)/6_final.gds \
  ultx_chan/ultx_chan.v=$(HANDOFF_SELFTEST_RESULTS)/6_final.v ultx_chan/ultx_chan.lef=$(HANDOFF_SELFTEST_RESULTS)/ultx_chan.lef \
  > $(HANDOFF_SELFTEST)/$(1).log 2>&1

.PHONY: handoff-selftest
handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST_RESULTS)
	echo "judged layout" > $(HANDOFF_SELFTEST_RESULTS)/6_final.gds
	echo "create_clock -period 941 core_clk" > $(HANDOFF_SELFTEST)/view.sdc
	printf '{"inputs": {"build/flow/ultx_chan/results/6_final.gds": "%s", "%s": "%s"}}\n' \
	  $$(sha256sum $(HANDOFF_SELFTEST_RESULTS)/6_final.gds | cut -c1-64) $(HANDOFF_SELFTEST)/view.sdc \
	  $$(sha256sum $(HANDOFF_SELFTEST)/view.sdc | cut -c1-64) > $(HANDOFF_SELFTEST)/report.json
	touch $(HANDOFF_SELFTEST_RESULTS)/6_final.v
	! $(call handoff_selftest_run,empty_missing)
	grep -q "missing or empty view ultx_chan/ultx_chan.v " $(HANDOFF_SELFTEST)/empty_missing.log
	grep -q "missing or empty view ultx_chan/ultx_chan.lef " $(HANDOFF_SELFTEST)/empty_missing.log

	echo "module ultx_chan; endmodule" > $(HANDOFF_SELFTEST_RESULTS)/6_final.v
	echo "MACRO ultx_chan" > $(HANDOFF_SELFTEST_RESULTS)/ultx_chan.lef
	echo "another layout" > $(HANDOFF_SELFTEST_RESULTS)/6_final.gds
	! $(call handoff_selftest_run,not_judged)
	grep -q "ultx_chan/ultx_chan.gds is not the build/flow/ultx_chan/results/6_final.gds" \
	  $(HANDOFF_SELFTEST)/not_judged.log

	echo "judged layout" > $(HANDOFF_SELFTEST_RESULTS)/6_final.gds
	echo "create_clock -period 94 core_clk" > $(HANDOFF_SELFTEST)/view.sdc
	! $(call handoff_selftest_run,other_constraints)
	grep -q "view.sdc differs from the file that sign-off judged" $(HANDOFF_SELFTEST)/other_constraints.log
	test ! -e $(HANDOFF_SELFTEST)/out/MANIFEST

	echo "create_clock -period 941 core_clk" > $(HANDOFF_SELFTEST)/view.sdc
	$(call handoff_selftest_run,complete)
	grep -q "^HANDOFF PASS: 3 views" $(HANDOFF_SELFTEST)/complete.log
	grep -q "^ultx_chan/ultx_chan.gds 14 " $(HANDOFF_SELFTEST)/out/MANIFEST
	@echo "HANDOFF SELFTEST PASS"
