CHECKS_MK := $(lastword $(MAKEFILE_LIST))
FLOW_BUILD ?= build/flow
CHECKS_OUT ?= build/checks
CHECKS_THREADS ?= 2
CHECKS_TIMEOUT ?= 2h

# limits
CHECK_CORE_SKEW_PS ?= 100
CHECK_SMP_SKEW_PS ?= 80
CHECK_INSERTION_PS ?= 600
# the specification's 70 ps either side of fwd_clk falling, less the 60 ps
# setup and 8 ps hold uncertainty of smp_clk
CHECK_LANE_EARLIEST_PS ?= -62
CHECK_LANE_LATEST_PS ?= 10
CHECK_FWD_SPREAD_PS ?= 150
CHECK_SLVT_PCT ?= 32
CHECK_UTILIZATION_PCT ?= 52
CHECK_UTILIZATION_BAND ?= 3
CHECK_ASPECT ?= 1.3
CHECK_ASPECT_BAND_PCT ?= 10
CHECK_CHANNEL_UM ?= 12
# the plan's core_clk budget at the slow corner, reported beside the limits:
# top pin to each channel pin and the spread of the four, channel pin to its
# registers (late mean and skew), whole hierarchy insertion and skew
CHECK_CORE_BUDGET ?= 200,15,280,50,500,90

# inputs
CHECKS_STAGE ?= 6_final
CHECKS_CHAN_RESULTS ?= $(FLOW_BUILD)/ultx_chan/results
CHECKS_TOP_RESULTS ?= $(FLOW_BUILD)/ultx_top/results
CHECKS_CHAN_ODB ?= $(CHECKS_CHAN_RESULTS)/$(CHECKS_STAGE).odb
CHECKS_TOP_ODB ?= $(CHECKS_TOP_RESULTS)/$(CHECKS_STAGE).odb
CHECKS_func_SDC ?= constraints/ultx_top_func.sdc
CHECKS_shift_SDC ?= constraints/ultx_top_shift.sdc
CHECKS_CHAN_SHIFT_SDC ?= constraints/ultx_chan_shift.sdc

CHECKS_DEV = $(CHECKS_OUT)/dev
ifeq ($(CHECKS_STAGE),6_final)
CHECKS_CHAN_SPEF ?= $(CHECKS_CHAN_RESULTS)/6_final.spef
CHECKS_TOP_SPEF ?= $(CHECKS_TOP_RESULTS)/6_final.spef
CHECKS_CHAN_NETLIST ?= $(or $(wildcard $(CHECKS_CHAN_RESULTS)/6_final.v),$(CHECKS_OUT)/ultx_chan.v)
CHECKS_TOP_NETLIST ?= $(or $(wildcard $(CHECKS_TOP_RESULTS)/6_final.v),$(CHECKS_OUT)/ultx_top.v)
else
# stand-ins from an earlier database, with wires estimated from placement
CHECKS_CHAN_SPEF ?= $(CHECKS_DEV)/ultx_chan.spef
CHECKS_TOP_SPEF ?= $(CHECKS_DEV)/ultx_top.spef
CHECKS_CHAN_NETLIST ?= $(CHECKS_DEV)/ultx_chan.v
CHECKS_TOP_NETLIST ?= $(CHECKS_DEV)/ultx_top.v
endif

# Liberty of one corner, every flavour as the platform names its files
ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_VTS ?= L R SL
corner_libs = $(foreach vt,$(CHECKS_VTS), \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
CHECKS_MACROS ?= fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_128x64 \
                 fakeregfile_64x64 fakeregfile_32x46
CHECKS_MACRO_LIBS = $(foreach macro,$(CHECKS_MACROS),$(ASAP7_LIBS)/$(macro).lib)
CHECKS_slow_LIBS ?= $(call corner_libs,SS) $(CHECKS_MACRO_LIBS)
CHECKS_fast_LIBS ?= $(call corner_libs,FF) $(CHECKS_MACRO_LIBS)

CHECKS_STA = timeout $(CHECKS_TIMEOUT) sta -threads $(CHECKS_THREADS) -exit
CHECKS_OPENROAD = timeout $(CHECKS_TIMEOUT) openroad -exit -no_init -threads $(CHECKS_THREADS)
CHECKS_ODB_PYTHON = timeout $(CHECKS_TIMEOUT) openroad -python -exit -no_init -threads 1

.PHONY: checks check-timing check-clocks check-lanes check-slvt check-utilization checks-selftest
.PHONY: check-shift-exceptions check-shift-exceptions-selftest
.PHONY: check-model check-model-selftest check-spares

# every check runs, and the summary fails if one did not pass
CHECKS_NAMES = timing clocks lanes shift-exceptions model slvt utilization spares
checks:
	mkdir -p $(CHECKS_OUT)
	rm -f $(foreach name,$(CHECKS_NAMES),$(CHECKS_OUT)/$(name).rpt)
	-$(MAKE) -k -f $(CHECKS_MK) $(addprefix check-,$(CHECKS_NAMES))
	for name in $(CHECKS_NAMES); do \
	  tail -n 1 $(CHECKS_OUT)/$$name.rpt 2>/dev/null | grep . || echo "$$name: NO REPORT"; \
	done > $(CHECKS_OUT)/checks.rpt
	cat $(CHECKS_OUT)/checks.rpt
	! grep -qv "PASS$$" $(CHECKS_OUT)/checks.rpt

# Views are written under a temporary name and moved when complete, so that an
# interrupted run leaves nothing that make would take as up to date.

# netlists that the flow did not write
$(CHECKS_OUT)/ultx_chan.v: $(CHECKS_CHAN_ODB)
	CHECKS_ODB=$< CHECKS_NETLIST=$@.part $(CHECKS_OPENROAD) scripts/check_views.tcl
	mv $@.part $@

$(CHECKS_OUT)/ultx_top.v: $(CHECKS_TOP_ODB)
	CHECKS_ODB=$< CHECKS_NETLIST=$@.part $(CHECKS_OPENROAD) scripts/check_views.tcl
	mv $@.part $@

# stand-ins from a placed database
$(CHECKS_DEV)/ultx_chan.v $(CHECKS_DEV)/ultx_chan.spef &: $(CHECKS_CHAN_ODB)
	mkdir -p $(CHECKS_DEV)
	CHECKS_ODB=$< CHECKS_NETLIST=$(CHECKS_DEV)/ultx_chan.v.part CHECKS_SPEF=$(CHECKS_DEV)/ultx_chan.spef.part \
	  CHECKS_LIBS='$(CHECKS_slow_LIBS)' \
	  $(CHECKS_OPENROAD) scripts/check_views.tcl > $(CHECKS_DEV)/ultx_chan.log 2>&1
	mv $(CHECKS_DEV)/ultx_chan.v.part $(CHECKS_DEV)/ultx_chan.v
	mv $(CHECKS_DEV)/ultx_chan.spef.part $(CHECKS_DEV)/ultx_chan.spef

$(CHECKS_DEV)/ultx_top.v $(CHECKS_DEV)/ultx_top.spef &: $(CHECKS_TOP_ODB)
	mkdir -p $(CHECKS_DEV)
	CHECKS_ODB=$< CHECKS_NETLIST=$(CHECKS_DEV)/ultx_top.v.part CHECKS_SPEF=$(CHECKS_DEV)/ultx_top.spef.part \
	  CHECKS_LIBS='$(CHECKS_slow_LIBS) $(wildcard $(CHECKS_CHAN_RESULTS)/ultx_chan_slow.lib)' \
	  $(CHECKS_OPENROAD) scripts/check_views.tcl > $(CHECKS_DEV)/ultx_top.log 2>&1
	mv $(CHECKS_DEV)/ultx_top.v.part $(CHECKS_DEV)/ultx_top.v
	mv $(CHECKS_DEV)/ultx_top.spef.part $(CHECKS_DEV)/ultx_top.spef

# one sta session of the whole hierarchy: mode, corner, script, then the
# variables that the script writes to
FLAT_INPUTS = $(CHECKS_CHAN_NETLIST) $(CHECKS_TOP_NETLIST) $(CHECKS_CHAN_SPEF) $(CHECKS_TOP_SPEF) \
              scripts/check_flat.tcl
flat_session = CHECKS_LIBS='$(CHECKS_$(2)_LIBS)' CHECKS_SDC=$(CHECKS_$(1)_SDC) CHECKS_CORNER=$(2) \
  CHECKS_MODE=$(1) CHECKS_CHAN_NETLIST=$(CHECKS_CHAN_NETLIST) CHECKS_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
  CHECKS_CHAN_SPEF=$(CHECKS_CHAN_SPEF) CHECKS_TOP_SPEF=$(CHECKS_TOP_SPEF) $(4) \
  $(CHECKS_STA) scripts/$(3)

# flat timing, each mode at each corner
timing_session = $(call flat_session,$(1),$(2),check_timing.tcl,CHECKS_REPORT=$(CHECKS_OUT)/timing/$(1)_$(2).rpt) \
  > $(CHECKS_OUT)/timing/$(1)_$(2).log 2>&1
TIMING_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS_OUT)/timing/$(mode)_$(corner).rpt))
check-timing: $(FLAT_INPUTS)
	mkdir -p $(CHECKS_OUT)/timing
	rm -f $(CHECKS_OUT)/timing.rpt $(TIMING_REPORTS)
	-$(call timing_session,func,slow)
	-$(call timing_session,func,fast)
	-$(call timing_session,shift,slow)
	-$(call timing_session,shift,fast)
	cat $(TIMING_REPORTS) > $(CHECKS_OUT)/timing.rpt || true
	if [ $$(grep -c "^TIMING PASS$$" $(CHECKS_OUT)/timing.rpt) -eq $(words $(TIMING_REPORTS)) ]; \
	  then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; fi >> $(CHECKS_OUT)/timing.rpt
	grep "^PASS \|^FAIL \|^FLAT" $(CHECKS_OUT)/timing.rpt
	tail -n 1 $(CHECKS_OUT)/timing.rpt | grep -q "PASS$$"

# clock trees and lanes, from one functional session at each corner
$(CHECKS_OUT)/clocks/%.txt: $(FLAT_INPUTS) $(CHECKS_func_SDC) scripts/check_clocks.tcl
	mkdir -p $(@D)
	$(call flat_session,func,$*,check_clocks.tcl,CHECKS_DUMP=$@.part) > $(@D)/$*.log 2>&1
	mv $@.part $@

$(CHECKS_OUT)/lanes/%.txt: $(FLAT_INPUTS) $(CHECKS_func_SDC) scripts/check_lanes.tcl
	mkdir -p $(@D)
	$(call flat_session,func,$*,check_lanes.tcl,CHECKS_DUMP=$@.part) > $(@D)/$*.log 2>&1
	mv $@.part $@

check-clocks: $(CHECKS_OUT)/clocks/slow.txt $(CHECKS_OUT)/clocks/fast.txt
	python3 scripts/check_clocks.py --core-skew $(CHECK_CORE_SKEW_PS) --smp-skew $(CHECK_SMP_SKEW_PS) \
	  --insertion $(CHECK_INSERTION_PS) --budget $(CHECK_CORE_BUDGET) --report $(CHECKS_OUT)/clocks.rpt \
	  slow=$(CHECKS_OUT)/clocks/slow.txt fast=$(CHECKS_OUT)/clocks/fast.txt

# The per-lane table of the hand-off is written from the final layouts only;
# an earlier stage writes it beside the other reports.
ifeq ($(CHECKS_STAGE),6_final)
CHECKS_LANE_TABLE ?= doc/lane_skew.rst
else
CHECKS_LANE_TABLE ?= $(CHECKS_OUT)/lane_skew.rst
endif
CHECKS_RUN ?= the $(CHECKS_STAGE) layouts of $(FLOW_BUILD)
check-lanes: $(CHECKS_OUT)/lanes/slow.txt $(CHECKS_OUT)/lanes/fast.txt
	python3 scripts/check_lanes.py --earliest $(CHECK_LANE_EARLIEST_PS) --latest $(CHECK_LANE_LATEST_PS) \
	  --spread $(CHECK_FWD_SPREAD_PS) --run "$(CHECKS_RUN)" --commit "$$(git describe --always --dirty)" \
	  --report $(CHECKS_OUT)/lanes.rpt --table $(CHECKS_LANE_TABLE) \
	  slow=$(CHECKS_OUT)/lanes/slow.txt fast=$(CHECKS_OUT)/lanes/fast.txt

# Shift-mode exceptions, proved on each level's netlist under its own shift
# constraints: every excepted synchronizer first stage, and at the top every
# lane output that the channel's constraints except, feeds only D pins of scan
# flops that shift mode switches to their scan inputs. At the top every fwd_clk
# is also constant 0, and each lane's data and frame pins are launched only by
# that lane's port flops.
CHECKS_LANE_OUTPUTS = $(CHECKS_OUT)/exceptions/ultx_chan.outputs
exception_session = CHECKS_LIBS='$(CHECKS_slow_LIBS)' CHECKS_NETLISTS='$(2)' CHECKS_DESIGN=$(1) \
  CHECKS_SDC=$(3) CHECKS_REPORT=$(4) $(5) $(CHECKS_STA) scripts/check_shift_exceptions.tcl
chan_exceptions = $(call exception_session,ultx_chan,$(CHECKS_CHAN_NETLIST),$(1),$(2),\
  CHECKS_OUTPUTS_LIST=$(3))
top_exceptions = $(call exception_session,ultx_top,$(CHECKS_CHAN_NETLIST) $(1),$(or $(4),$(CHECKS_shift_SDC)),$(2),\
  CHECKS_PARTITION=ultx_chan CHECKS_PARTITION_OUTPUTS=$(3) CHECKS_LANE_PORTS=u_lane_port)
check-shift-exceptions: $(CHECKS_CHAN_NETLIST) $(CHECKS_TOP_NETLIST)
	mkdir -p $(CHECKS_OUT)/exceptions
	rm -f $(CHECKS_OUT)/shift-exceptions.rpt $(CHECKS_OUT)/exceptions/*.rpt $(CHECKS_LANE_OUTPUTS)
	-$(call chan_exceptions,$(CHECKS_CHAN_SHIFT_SDC),$(CHECKS_OUT)/exceptions/ultx_chan.rpt,$(CHECKS_LANE_OUTPUTS)) \
	  > $(CHECKS_OUT)/exceptions/ultx_chan.log 2>&1
	-$(call top_exceptions,$(CHECKS_TOP_NETLIST),$(CHECKS_OUT)/exceptions/ultx_top.rpt,$(CHECKS_LANE_OUTPUTS)) \
	  > $(CHECKS_OUT)/exceptions/ultx_top.log 2>&1
	cat $(CHECKS_OUT)/exceptions/ultx_chan.rpt $(CHECKS_OUT)/exceptions/ultx_top.rpt \
	  > $(CHECKS_OUT)/shift-exceptions.rpt || true
	if [ $$(grep -c "^SHIFT EXCEPTIONS PASS$$" $(CHECKS_OUT)/shift-exceptions.rpt) -eq 2 ]; \
	  then echo "SHIFT EXCEPTIONS PASS"; else echo "SHIFT EXCEPTIONS FAIL"; fi >> $(CHECKS_OUT)/shift-exceptions.rpt
	grep "^FAIL \|^SHIFT" $(CHECKS_OUT)/shift-exceptions.rpt
	tail -n 1 $(CHECKS_OUT)/shift-exceptions.rpt | grep -q "PASS$$"

# The channel's timing view against the channel itself: the top timed with
# the view and flat with the channel's netlist and parasitics, in each mode at
# slow and fast, at every channel pin that a path crosses: by slack into the
# channel and by arrival out of it. The view puts every register at the mean
# latency behind its clock pin, so a crossing path may differ by the spread of
# the tree behind the pin, which the flat functional session measures at each
# corner. The view is also written without a driving cell, so its arcs assume
# a sharp edge at every pin, where the top gives each pin its own edge of up to
# the 320 ps slew limit. That edge adds to the first stage behind the pin
# (BUFx2_ASAP7_75t_R, the channel's input buffer, into 2.88 fF) 58 ps at the
# slow corner and 40 ps at the fast corner over a 5 ps edge, or 60 and 41 ps
# with the 5% late derate.
CHECK_MODEL_EDGE_slow_PS ?= 60
CHECK_MODEL_EDGE_fast_PS ?= 41
# The resets are bounded from the top's pins with clock latency ignored, and
# a clocked arc of the view can't express that bound, so flat timing alone
# covers them.
CHECK_MODEL_UNCOMPARED ?= core_rst_n smp_rst_n
CHECKS_MODEL_slow_LIB ?= $(CHECKS_CHAN_RESULTS)/ultx_chan_slow.lib
CHECKS_MODEL_fast_LIB ?= $(CHECKS_CHAN_RESULTS)/ultx_chan_fast.lib
MODEL_RUNS = func_slow func_fast shift_slow shift_fast
run_mode = $(word 1,$(subst _, ,$(1)))
run_corner = $(word 2,$(subst _, ,$(1)))
model_session = $(call flat_session,$(call run_mode,$(1)),$(call run_corner,$(1)),check_model.tcl,\
  CHECKS_DUMP=$(2) CHECKS_PARTITION=ultx_chan CHECKS_MODEL_CLOCK_PINS='core_clk smp_clk' $(3))
model_compare = python3 scripts/check_model.py \
  --allowance slow=$(CHECK_MODEL_EDGE_slow_PS) --allowance fast=$(CHECK_MODEL_EDGE_fast_PS) \
  --uncompared '$(CHECK_MODEL_UNCOMPARED)' --report $(1) \
  $(foreach run,$(2),$(run)=$(3)/$(4)_$(run).txt,$(CHECKS_OUT)/model/flat_$(run).txt)

$(CHECKS_OUT)/model/flat_%.txt: $(FLAT_INPUTS) $(CHECKS_func_SDC) $(CHECKS_shift_SDC) scripts/check_model.tcl
	mkdir -p $(@D)
	$(call model_session,$*,$@) > $(@D)/flat_$*.log 2>&1

$(CHECKS_OUT)/model/model_%.txt: $(CHECKS_TOP_NETLIST) $(CHECKS_TOP_SPEF) $(CHECKS_MODEL_slow_LIB) \
    $(CHECKS_MODEL_fast_LIB) $(CHECKS_func_SDC) $(CHECKS_shift_SDC) scripts/check_model.tcl
	mkdir -p $(@D)
	$(call model_session,$*,$@,CHECKS_MODEL_LIB=$(CHECKS_MODEL_$(call run_corner,$*)_LIB)) \
	  > $(@D)/model_$*.log 2>&1

check-model: $(foreach run,$(MODEL_RUNS),$(CHECKS_OUT)/model/model_$(run).txt $(CHECKS_OUT)/model/flat_$(run).txt)
	$(call model_compare,$(CHECKS_OUT)/model.rpt,$(MODEL_RUNS),$(CHECKS_OUT)/model,model)

# counts and areas from the databases
check-slvt:
	mkdir -p $(CHECKS_OUT)
	$(CHECKS_ODB_PYTHON) scripts/check_slvt.py --limit $(CHECK_SLVT_PCT) \
	  --report $(CHECKS_OUT)/slvt.rpt --partition $(CHECKS_CHAN_ODB) --top $(CHECKS_TOP_ODB)

check-utilization:
	mkdir -p $(CHECKS_OUT)
	$(CHECKS_ODB_PYTHON) scripts/check_utilization.py --utilization $(CHECK_UTILIZATION_PCT) \
	  --utilization-band $(CHECK_UTILIZATION_BAND) --aspect $(CHECK_ASPECT) \
	  --aspect-band $(CHECK_ASPECT_BAND_PCT) --channel $(CHECK_CHANNEL_UM) --partition ultx_chan \
	  --report $(CHECKS_OUT)/utilization.rpt $(CHECKS_CHAN_ODB) $(CHECKS_TOP_ODB)

# every spare cell of both levels where the floorplan put it
spares_level = ULTX_LEVEL=$(1) ULTX_CONFIG=flow/$(1)/config.mk \
  ULTX_SPARE_REFERENCE=$(2)/2_3_floorplan_tapcell.odb ULTX_ODB=$(3) \
  $(CHECKS_OPENROAD) scripts/check_spares.tcl 2>&1 | grep "^PASS \|^FAIL \|^N/A \|SPARES \|rror" || true
check-spares:
	mkdir -p $(CHECKS_OUT)
	{ $(call spares_level,ultx_chan,$(CHECKS_CHAN_RESULTS),$(CHECKS_CHAN_ODB)); } > $(CHECKS_OUT)/spares.part
	{ $(call spares_level,ultx_top,$(CHECKS_TOP_RESULTS),$(CHECKS_TOP_ODB)); } >> $(CHECKS_OUT)/spares.part
	if [ $$(grep -c "^ultx_[a-z]* SPARES PASS$$" $(CHECKS_OUT)/spares.part) -eq 2 ]; \
	  then echo "SPARES PASS"; else echo "SPARES FAIL"; fi >> $(CHECKS_OUT)/spares.part
	mv $(CHECKS_OUT)/spares.part $(CHECKS_OUT)/spares.rpt
	cat $(CHECKS_OUT)/spares.rpt
	tail -n 1 $(CHECKS_OUT)/spares.rpt | grep -q "PASS$$"

# the shift-mode proof's selftest, which needs only the netlists
check-shift-exceptions-selftest: $(CHECKS_CHAN_NETLIST) $(CHECKS_TOP_NETLIST)
	mkdir -p $(CHECKS_SELFTEST)
	sed 's/^set_case_analysis 1 \[get_ports scan_en\]/set_case_analysis 0 [get_ports scan_en]/' \
	  $(CHECKS_CHAN_SHIFT_SDC) > $(CHECKS_SELFTEST)/scan_en_low.sdc
	grep -q "^set_case_analysis 0 \[get_ports scan_en\]" $(CHECKS_SELFTEST)/scan_en_low.sdc
	! $(call chan_exceptions,$(CHECKS_SELFTEST)/scan_en_low.sdc,$(CHECKS_SELFTEST)/scan_en_low.rpt,) \
	  > $(CHECKS_SELFTEST)/scan_en_low.log 2>&1
	grep -q "^FAIL .*stage1.*not the D pin of a shifting scan flop" $(CHECKS_SELFTEST)/scan_en_low.rpt
	cp $(CHECKS_CHAN_SHIFT_SDC) $(CHECKS_SELFTEST)/reset_stage.sdc
	echo 'lappend sync_first_stages {*}[get_pins u_core_reset/stage1*/D]' >> $(CHECKS_SELFTEST)/reset_stage.sdc
	! $(call chan_exceptions,$(CHECKS_SELFTEST)/reset_stage.sdc,$(CHECKS_SELFTEST)/reset_stage.rpt,) \
	  > $(CHECKS_SELFTEST)/reset_stage.log 2>&1
	grep -q "^FAIL u_core_reset/stage1.*not the D pin of a shifting scan flop" $(CHECKS_SELFTEST)/reset_stage.rpt
	grep -q "^PASS u_fifo/u_read_sync/stage1" $(CHECKS_SELFTEST)/reset_stage.rpt

	$(call chan_exceptions,$(CHECKS_CHAN_SHIFT_SDC),$(CHECKS_SELFTEST)/lane_outputs.rpt,$(CHECKS_SELFTEST)/lane_outputs.txt) \
	  > $(CHECKS_SELFTEST)/lane_outputs.log 2>&1
	sed '/^ *SDFH[^ ]* \\u_lane_port0\/lane_frame[^ ]* /,/;/{s/\.D(/.SWAP(/;s/\.SI(/.D(/;s/\.SWAP(/.SI(/}' \
	  $(CHECKS_TOP_NETLIST) > $(CHECKS_SELFTEST)/lane_to_scan_input.v
	! cmp -s $(CHECKS_TOP_NETLIST) $(CHECKS_SELFTEST)/lane_to_scan_input.v
	! $(call top_exceptions,$(CHECKS_SELFTEST)/lane_to_scan_input.v,$(CHECKS_SELFTEST)/lane_to_scan_input.rpt,$(CHECKS_SELFTEST)/lane_outputs.txt) \
	  > $(CHECKS_SELFTEST)/lane_to_scan_input.log 2>&1
	grep -q "^FAIL u_chan0/lane_frame: .*u_lane_port0/lane_frame[^ ]*/SI " $(CHECKS_SELFTEST)/lane_to_scan_input.rpt
	grep -q "^PASS u_chan1/lane_frame: " $(CHECKS_SELFTEST)/lane_to_scan_input.rpt

	sed 's/^set_case_analysis 1 \[get_ports test_mode\]/set_case_analysis 0 [get_ports test_mode]/' \
	  $(CHECKS_shift_SDC) > $(CHECKS_SELFTEST)/test_mode_low.sdc
	grep -q "^set_case_analysis 0 \[get_ports test_mode\]" $(CHECKS_SELFTEST)/test_mode_low.sdc
	! $(call top_exceptions,$(CHECKS_TOP_NETLIST),$(CHECKS_SELFTEST)/test_mode_low.rpt,$(CHECKS_SELFTEST)/lane_outputs.txt,$(CHECKS_SELFTEST)/test_mode_low.sdc) \
	  > $(CHECKS_SELFTEST)/test_mode_low.log 2>&1
	grep -q "^FAIL fwd_clk0: X in shift mode" $(CHECKS_SELFTEST)/test_mode_low.rpt
	grep -q "^PASS lane0_frame: launched only by u_lane_port0/" $(CHECKS_SELFTEST)/test_mode_low.rpt

	sed '/^ *NOR2[^ ]* \\u_lane_port0\/u_clock_forward\//s/NOR2[^ ]*/XOR2x2_ASAP7_75t_L/' \
	  $(CHECKS_TOP_NETLIST) > $(CHECKS_SELFTEST)/forward_gate_open.v
	! cmp -s $(CHECKS_TOP_NETLIST) $(CHECKS_SELFTEST)/forward_gate_open.v
	! $(call top_exceptions,$(CHECKS_SELFTEST)/forward_gate_open.v,$(CHECKS_SELFTEST)/forward_gate_open.rpt,$(CHECKS_SELFTEST)/lane_outputs.txt) \
	  > $(CHECKS_SELFTEST)/forward_gate_open.log 2>&1
	grep -q "^FAIL fwd_clk0: " $(CHECKS_SELFTEST)/forward_gate_open.rpt
	grep -q "^PASS fwd_clk1: constant 0" $(CHECKS_SELFTEST)/forward_gate_open.rpt

	perl -0pe 's/\(\.A\([^()]*\),(\s*\.Y\(lane0_frame\)\))/(.A(sym_strobe),$$1/' \
	  $(CHECKS_TOP_NETLIST) > $(CHECKS_SELFTEST)/lane_from_strobe.v
	! cmp -s $(CHECKS_TOP_NETLIST) $(CHECKS_SELFTEST)/lane_from_strobe.v
	! $(call top_exceptions,$(CHECKS_SELFTEST)/lane_from_strobe.v,$(CHECKS_SELFTEST)/lane_from_strobe.rpt,$(CHECKS_SELFTEST)/lane_outputs.txt) \
	  > $(CHECKS_SELFTEST)/lane_from_strobe.log 2>&1
	grep -q "^FAIL lane0_frame: launched by port sym_strobe" $(CHECKS_SELFTEST)/lane_from_strobe.rpt
	grep -q "^PASS lane1_frame: launched only by u_lane_port1/" $(CHECKS_SELFTEST)/lane_from_strobe.rpt
	@echo "SHIFT EXCEPTIONS SELFTEST PASS"

# The model check must fail on the third pass's channel views, whose RTL and
# tree differ from the layout under test, and must not pass on a dump it can't
# read or on one without a crossing path.
CHECK_MODEL_STALE ?= build/flow/ultx_chan/results
check-model-selftest: $(CHECKS_OUT)/model/flat_func_slow.txt $(CHECKS_OUT)/model/flat_func_fast.txt
	mkdir -p $(CHECKS_SELFTEST)/model
	! cmp -s $(CHECK_MODEL_STALE)/ultx_chan_slow.lib $(CHECKS_MODEL_slow_LIB)
	! cmp -s $(CHECK_MODEL_STALE)/ultx_chan_fast.lib $(CHECKS_MODEL_fast_LIB)
	$(call model_session,func_slow,$(CHECKS_SELFTEST)/model/stale_func_slow.txt,\
	  CHECKS_MODEL_LIB=$(CHECK_MODEL_STALE)/ultx_chan_slow.lib) > $(CHECKS_SELFTEST)/model/stale_func_slow.log 2>&1
	$(call model_session,func_fast,$(CHECKS_SELFTEST)/model/stale_func_fast.txt,\
	  CHECKS_MODEL_LIB=$(CHECK_MODEL_STALE)/ultx_chan_fast.lib) > $(CHECKS_SELFTEST)/model/stale_func_fast.log 2>&1
	! $(call model_compare,$(CHECKS_SELFTEST)/model/stale.rpt,func_slow func_fast,$(CHECKS_SELFTEST)/model,stale)
	grep -q "^FAIL func slow u_chan[0-3]/gin_data\[[0-9]*\] setup slack: " $(CHECKS_SELFTEST)/model/stale.rpt
	grep -q "^FAIL func fast u_chan[0-3]/gin_data\[[0-9]*\] setup slack: " $(CHECKS_SELFTEST)/model/stale.rpt
	grep -q "^FAIL func slow u_chan0/fwd_clk: only in the model view" $(CHECKS_SELFTEST)/model/stale.rpt

	sed '2s/$$/ extra/' $(CHECKS_SELFTEST)/model/stale_func_slow.txt > $(CHECKS_SELFTEST)/model/unread_func_slow.txt
	! $(call model_compare,$(CHECKS_SELFTEST)/model/unread.rpt,func_slow,$(CHECKS_SELFTEST)/model,unread)
	grep -q "^FAIL func slow: .*unreadable line" $(CHECKS_SELFTEST)/model/unread.rpt
	head -n 1 $(CHECKS_SELFTEST)/model/stale_func_slow.txt > $(CHECKS_SELFTEST)/model/empty_func_slow.txt
	! $(call model_compare,$(CHECKS_SELFTEST)/model/empty.rpt,func_slow,$(CHECKS_SELFTEST)/model,empty)
	grep -q "^FAIL func slow: no crossing path timed in both views" $(CHECKS_SELFTEST)/model/empty.rpt
	@echo "MODEL CHECK SELFTEST PASS"

# Each check must fail once on a bad input: a core_clk period of a tenth, limits
# that no layout meets, a clock tree whose pin has another parent on each edge, shift constraints that hold scan_en low or except a
# reset synchronizer's first stage, a top netlist whose lane frame also reaches
# a scan input, and a channel with 40% of its cells swapped to SLVT.
CHECKS_SELFTEST ?= $(CHECKS_OUT)/selftest
checks-selftest: $(FLAT_INPUTS) $(CHECKS_OUT)/clocks/slow.txt $(CHECKS_OUT)/lanes/slow.txt \
                 check-shift-exceptions-selftest check-model-selftest
	mkdir -p $(CHECKS_SELFTEST)
	sed 's/-period 941 /-period 94 /' $(CHECKS_func_SDC) > $(CHECKS_SELFTEST)/short_period.sdc
	grep -q -- "-period 94 " $(CHECKS_SELFTEST)/short_period.sdc
	! $(call flat_session,func,slow,check_timing.tcl,CHECKS_REPORT=$(CHECKS_SELFTEST)/timing.rpt CHECKS_SDC=$(CHECKS_SELFTEST)/short_period.sdc) \
	  > $(CHECKS_SELFTEST)/timing.log 2>&1
	grep -q "^FAIL setup" $(CHECKS_SELFTEST)/timing.rpt

	! python3 scripts/check_clocks.py --core-skew 0 --smp-skew 0 --insertion 0 \
	  --report $(CHECKS_SELFTEST)/clocks.rpt slow=$(CHECKS_OUT)/clocks/slow.txt
	grep -q "^FAIL core_clk insertion" $(CHECKS_SELFTEST)/clocks.rpt
	grep -q "^FAIL smp_clk skew u_chan0" $(CHECKS_SELFTEST)/clocks.rpt
	! python3 scripts/check_clocks.py --core-skew 100 --smp-skew 80 --insertion 600 \
	  --report $(CHECKS_SELFTEST)/clocks_two_parents.rpt slow=tests/cases/clocks/two_parents.txt
	grep -q "^FAIL core_clk slow: a/Y has a different parent for each edge" \
	  $(CHECKS_SELFTEST)/clocks_two_parents.rpt

	! python3 scripts/check_lanes.py --earliest 0 --latest 0 --spread 0 --run selftest --commit selftest \
	  --report $(CHECKS_SELFTEST)/lanes.rpt --table $(CHECKS_SELFTEST)/lane_skew.rst \
	  slow=$(CHECKS_OUT)/lanes/slow.txt
	grep -q "^FAIL lane 0" $(CHECKS_SELFTEST)/lanes.rpt
	grep -q "^FAIL fwd_clk spread" $(CHECKS_SELFTEST)/lanes.rpt

	$(CHECKS_ODB_PYTHON) scripts/check_swap_slvt.py --share 40 \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(CHECKS_CHAN_ODB) $(CHECKS_SELFTEST)/ultx_chan_slvt.odb
	! $(CHECKS_ODB_PYTHON) scripts/check_slvt.py --limit $(CHECK_SLVT_PCT) \
	  --report $(CHECKS_SELFTEST)/slvt.rpt --partition $(CHECKS_SELFTEST)/ultx_chan_slvt.odb --top $(CHECKS_TOP_ODB)
	grep -q "^FAIL ultx_chan:" $(CHECKS_SELFTEST)/slvt.rpt

	! $(CHECKS_ODB_PYTHON) scripts/check_utilization.py --utilization 80 --utilization-band 1 \
	  --aspect 2 --aspect-band 1 --channel 0 --partition ultx_chan \
	  --report $(CHECKS_SELFTEST)/utilization.rpt $(CHECKS_CHAN_ODB) $(CHECKS_TOP_ODB)
	grep -q "^FAIL ultx_chan utilization" $(CHECKS_SELFTEST)/utilization.rpt
	grep -q "^FAIL ultx_top aspect" $(CHECKS_SELFTEST)/utilization.rpt
	grep -q "^FAIL ultx_chan channel" $(CHECKS_SELFTEST)/utilization.rpt
	@echo "CHECKS SELFTEST PASS"
