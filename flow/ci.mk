SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CI_OUT ?= build/signoff

# the bench passes on the RTL, so mutants are in, and CI_MUTANTS=0 leaves them out
CI_MUTANTS ?= 1
# coverage runs from RTL freeze on
CI_CHECKS = lock,design,bench,coverage
ifeq ($(CI_MUTANTS),1)
CI_CHECKS := $(CI_CHECKS),mutants
endif

CI_WORK ?= build/ci
CHAN_PLACED = $(FLOW_BUILD)/ultx_chan/results/3_3_place_gp.odb
TOP_SYNTH = $(FLOW_BUILD)/ultx_top/results/1_synth.v
FLOORPLAN_CHECK = openroad -exit -no_init -threads $(SIGNOFF_JOBS) scripts/check_floorplan.tcl
CHAN_SPARES = ULTX_LEVEL=ultx_chan ULTX_CONFIG=flow/ultx_chan/config.mk \
  ULTX_SPARE_REFERENCE=$(FLOW_BUILD)/ultx_chan/results/2_3_floorplan_tapcell.odb
SPARES_CHECK = openroad -exit -no_init -threads 1 scripts/check_spares.tcl

.PHONY: ci ci-lock ci-design ci-restart early check-floorplan check-floorplan-selftest
.PHONY: ci-spares ci-spares-selftest

ci: ci-lock ci-design ci-stage-keep ci-restart xcheck xcheck-selftest early check-floorplan check-floorplan-selftest \
    ci-spares ci-spares-selftest

ci-lock:
	$(SIGNOFF) lock

ci-design:
	$(SIGNOFF) run signoff/ultx_top.toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(CI_OUT)/ci_top
	$(SIGNOFF) run signoff/ultx_chan.toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(CI_OUT)/ci_chan

# the restart run forces nets inside the channels, which sign-off's bench cannot
ci-restart:
	bash scripts/run_bench.sh restart

early: chan-place top-synth
	$(SIGNOFF) run signoff/ultx_chan.toml -j $(SIGNOFF_JOBS) --early $(CHAN_PLACED)
	$(SIGNOFF) run signoff/ultx_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_SYNTH)

check-floorplan: chan-place
	ULTX_LEVEL=ultx_chan ULTX_CONFIG=flow/ultx_chan/config.mk ULTX_ODB=$(CHAN_PLACED) \
	  $(FLOORPLAN_CHECK)
	ULTX_LEVEL=ultx_top ULTX_CONFIG=flow/ultx_top/config.mk $(FLOORPLAN_CHECK)

# the check must fail on a channel whose flow would route on M7
check-floorplan-selftest: chan-place
	mkdir -p $(CI_WORK)
	sed 's/^\(export *MAX_ROUTING_LAYER *?*= *\).*/\1M7/' flow/ultx_chan/config.mk \
	  > $(CI_WORK)/wrong_layer.mk
	! ULTX_LEVEL=ultx_chan ULTX_CONFIG=$(CI_WORK)/wrong_layer.mk ULTX_ODB=$(CHAN_PLACED) \
	  $(FLOORPLAN_CHECK) > $(CI_WORK)/wrong_layer.log 2>&1
	grep -q "FAIL layers" $(CI_WORK)/wrong_layer.log

# spare cells of the placed channel against its floorplan
ci-spares: chan-place
	$(CHAN_SPARES) ULTX_ODB=$(CHAN_PLACED) $(SPARES_CHECK)

# the check must fail on a spare moved by one site and on one with another master
ci-spares-selftest: chan-place
	mkdir -p $(CI_WORK)
	ULTX_ODB=$(CHAN_PLACED) ULTX_BAD_ODB=$(CI_WORK)/spare_moved.odb \
	  openroad -exit -no_init -threads 1 tests/cases/spares/move_one.tcl > $(CI_WORK)/spare_moved_make.log 2>&1
	! $(CHAN_SPARES) ULTX_ODB=$(CI_WORK)/spare_moved.odb $(SPARES_CHECK) > $(CI_WORK)/spare_moved.log 2>&1
	grep -q "^FAIL places: 1 spare cells moved" $(CI_WORK)/spare_moved.log
	grep -q "^FAIL masters: 1 spare cells with another master" $(CI_WORK)/spare_moved.log

# A kept final stage keeps its GDS: with every stage of the channel kept, make
# chan-final through a stand-in for ORFS whose finish merges the GDS again,
# as ORFS's does, must leave the file as it was. That finish run directly must
# change it, which shows that the comparison sees a merge.
STAGE_KEEP = $(CI_WORK)/stage_keep
STAGE_KEEP_RESULTS = $(STAGE_KEEP)/flow/ultx_chan/results
STAGE_KEEP_ARGS = FLOW_BUILD=$(STAGE_KEEP)/flow \
  CHAN_ORFS='$(MAKE) --no-print-directory -f tests/cases/stage_keep/orfs.mk R=$(STAGE_KEEP_RESULTS)'
.PHONY: ci-stage-keep
ci-stage-keep:
	rm -rf $(STAGE_KEEP)
	mkdir -p $(STAGE_KEEP_RESULTS)
	cd $(STAGE_KEEP_RESULTS) && echo netlist > 1_2_yosys.v && cp 1_2_yosys.v 1_synth.v && \
	  for stage in 2_floorplan 3_place 4_cts 5_1_grt 5_2_route 5_route 6_final; do \
	    echo $$stage > $$stage.odb; done && echo layout > 6_final.gds
	$(MAKE) --no-print-directory chan-stamp $(STAGE_KEEP_ARGS)
	cp $(STAGE_KEEP_RESULTS)/6_final.gds $(STAGE_KEEP)/before.gds
	$(MAKE) --no-print-directory chan-final $(STAGE_KEEP_ARGS)
	cmp $(STAGE_KEEP)/before.gds $(STAGE_KEEP_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory chan-orfs TARGET=finish $(STAGE_KEEP_ARGS)
	! cmp -s $(STAGE_KEEP)/before.gds $(STAGE_KEEP_RESULTS)/6_final.gds
