# metal-only ECO on a released level: make chan-metal-eco ECO=eco/NAME, then
# make top-metal-eco ECO=eco/NAME [CHAN_ECO=eco/NAME]

ifeq ($(ULTX_METAL_ECO_STAGE),1)

# inside the ORFS run of one level
ULTX_METAL_ECO_EDIT_TIMEOUT ?= 30m
# One route try on the channel takes about 90 minutes at four threads, with
# pin access and two passes over the whole die, and the loop makes up to three.
ULTX_METAL_ECO_ROUTE_TIMEOUT ?= 5h
ULTX_METAL_ECO_ROUTE_TRIES ?= 3
export ULTX_ECO_CHANGES ULTX_METAL_ECO_ROUTE_TRIES

.PHONY: do-ultx-metal-eco
do-ultx-metal-eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	timeout $(ULTX_METAL_ECO_EDIT_TIMEOUT) $(OPENROAD_CMD) $(ULTX_FLOW)/common/metal_eco.tcl 2>&1 | \
	  tee $(LOG_DIR)/6_0_metal_eco.log
	timeout $(ULTX_METAL_ECO_ROUTE_TIMEOUT) $(OPENROAD_CMD) $(ULTX_FLOW)/common/metal_eco_route.tcl 2>&1 | \
	  tee $(LOG_DIR)/6_0_metal_eco_route.log
	cp $(RESULTS_DIR)/6_0_eco.sdc $(RESULTS_DIR)/6_1_fill.sdc
	cp $(RESULTS_DIR)/6_0_eco.sdc $(RESULTS_DIR)/6_final.sdc

else

ECO ?=
# a change with a channel part reads its own channel at the top
CHAN_ECO ?= $(if $(wildcard $(ECO)/ultx_chan.eco),$(ECO))
eco_name = $(notdir $(patsubst %/,%,$(1)))
METAL_ECO_OUT = $(FLOW_BUILD)/eco
METAL_ECO_BUILD = $(METAL_ECO_OUT)/$(call eco_name,$(ECO))
# the released databases, GDS and constraints that an ECO starts from
METAL_ECO_RELEASE_ultx_chan ?= $(FLOW_BUILD)/ultx_chan/results
METAL_ECO_RELEASE_ultx_top ?= $(FLOW_BUILD)/ultx_top/results
# The top reads the channel's views from the channel ECO named by CHAN_ECO,
# else from the released channel.
METAL_ECO_CHAN_BUILD = $(if $(CHAN_ECO),$(METAL_ECO_OUT)/$(call eco_name,$(CHAN_ECO)),$(patsubst %/ultx_chan/results,%,$(METAL_ECO_RELEASE_ultx_chan)))
METAL_ECO_FINISH_TIMEOUT ?= 2h
METAL_ECO_VIEW_TIMEOUT ?= 1h

# base and metal layers, by the kit's stream layer map
METAL_ECO_LAYER_MAP ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
METAL_ECO_FLOW_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
METAL_ECO_BASE_LAYERS ?= well fin Gate Dummy GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT SRAMVT
METAL_ECO_PYTHON ?= $(PYTHON_EXE)

# ORFS for one level of an ECO, with its own build beside the flow's
define metal_eco_orfs
$(MAKE) -f $(FLOW_HOME)/Makefile -f $(ULTX_ABS)/flow/metal_eco.mk \
  DESIGN_CONFIG=$(ULTX_ABS)/flow/$(1)/config.mk \
  FLOW_VARIANT=$(call eco_name,$(ECO)) \
  WORK_HOME=$(abspath $(METAL_ECO_BUILD))/$(1) \
  RESULTS_DIR=$(abspath $(METAL_ECO_BUILD))/$(1)/results \
  LOG_DIR=$(abspath $(METAL_ECO_BUILD))/$(1)/logs \
  REPORTS_DIR=$(abspath $(METAL_ECO_BUILD))/$(1)/reports \
  OBJECTS_DIR=$(abspath $(METAL_ECO_BUILD))/$(1)/objects \
  ULTX_BUILD=$(abspath $(2)) \
  ULTX_METAL_ECO_STAGE=1 \
  ULTX_ECO_CHANGES=$(abspath $(ECO))/$(1).eco \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=
endef

define metal_eco_base_check
$(METAL_ECO_PYTHON) scripts/check_base_layers.py --layer-map $(METAL_ECO_LAYER_MAP) \
  --flow-map $(METAL_ECO_FLOW_MAP) --base "$(METAL_ECO_BASE_LAYERS)" --top $(1) \
  --report $(METAL_ECO_BUILD)/$(1)/reports/base_layers.txt \
  $(METAL_ECO_RELEASE_$(1))/6_final.gds $(METAL_ECO_BUILD)/$(1)/results/6_final.gds
endef

# The released database and constraints are copied in, the edits are made and
# routed, and the final report and the GDS are written as in the level's own
# final stage. The base-layer check then compares both GDS.
define metal_eco_level
	test -n "$(ECO)" && test -f $(ECO)/$(1).eco
	mkdir -p $(METAL_ECO_BUILD)/$(1)/results $(METAL_ECO_BUILD)/$(1)/reports
	cp $(METAL_ECO_RELEASE_$(1))/6_final.odb $(METAL_ECO_BUILD)/$(1)/results/6_0_release.odb
	cp $(METAL_ECO_RELEASE_$(1))/6_final.sdc $(METAL_ECO_BUILD)/$(1)/results/6_0_release.sdc
	test -s $(METAL_ECO_RELEASE_$(1))/6_final.gds
	$(call metal_eco_orfs,$(1),$(2)) do-ultx-metal-eco
	timeout $(METAL_ECO_FINISH_TIMEOUT) $(call metal_eco_orfs,$(1),$(2)) do-6_report do-gds
	$(call metal_eco_base_check,$(1))
endef

.PHONY: chan-metal-eco top-metal-eco chan-metal-eco-views metal-eco-rtl top-metal-eco-synth

chan-metal-eco:
	$(call metal_eco_level,ultx_chan,$(FLOW_BUILD))
	$(MAKE) --no-print-directory chan-metal-eco-views

# the channel's LEF and Liberty of each corner, as chan-views writes them
chan-metal-eco-views:
	for corner in slow typical fast; do \
	  timeout $(METAL_ECO_VIEW_TIMEOUT) $(call metal_eco_orfs,ultx_chan,$(FLOW_BUILD)) \
	    ULTX_ABSTRACT_SOURCE=6_final ULTX_ABSTRACT_CORNER=$$corner do-ultx-abstract || exit 1; \
	done
	cmp $(METAL_ECO_RELEASE_ultx_chan)/ultx_chan.lef $(METAL_ECO_BUILD)/ultx_chan/results/ultx_chan.lef

top-metal-eco:
	$(call metal_eco_level,ultx_top,$(METAL_ECO_CHAN_BUILD))
	$(MAKE) --no-print-directory top-metal-eco-synth

# The ECO's RTL is a copy of rtl/ with the ECO's patch applied (eco/NAME/rtl.patch,
# none for a change that keeps the RTL), and its design description names the
# copy and adds the ECO's bench arguments (eco/NAME/plusargs) to every run.
METAL_ECO_RTL = $(METAL_ECO_BUILD)/rtl
METAL_ECO_SYNTH_TIMEOUT ?= 2h
metal-eco-rtl:
	test -n "$(ECO)" && test -d $(ECO)
	rm -rf $(METAL_ECO_RTL)
	mkdir -p $(METAL_ECO_BUILD)
	cp -r rtl $(METAL_ECO_RTL)
	if [ -f $(ECO)/rtl.patch ]; then patch -d $(METAL_ECO_RTL) -p2 --forward --batch < $(ECO)/rtl.patch; fi
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [name.replace("rtl/", sys.argv[1] + "/", 1) for name in design["files"]]; \
	  design["bench"]["plusargs"] = [" ".join([argument] + sys.argv[2].split()) for argument in design["bench"]["plusargs"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(METAL_ECO_RTL) "$$(cat $(ECO)/plusargs 2>/dev/null)" $(METAL_ECO_BUILD)/design.json

# the top's netlist from the ECO's RTL, for the equivalence check of its
# sign-off; a change that keeps the RTL keeps the released netlist
top-metal-eco-synth: metal-eco-rtl
	mkdir -p $(METAL_ECO_BUILD)/ultx_top/results
	if [ -f $(ECO)/rtl.patch ]; then \
	  timeout $(METAL_ECO_SYNTH_TIMEOUT) $(call metal_eco_orfs,ultx_top,$(METAL_ECO_CHAN_BUILD)) \
	    ULTX_RTL="$$(ls $(abspath $(METAL_ECO_RTL))/common/*.sv $(abspath $(METAL_ECO_RTL))/chan/*.sv \
	                   $(abspath $(METAL_ECO_RTL))/top/*.sv)" \
	    $(abspath $(METAL_ECO_BUILD))/ultx_top/results/1_2_yosys.v && \
	  cp $(METAL_ECO_BUILD)/ultx_top/results/1_2_yosys.v $(METAL_ECO_BUILD)/ultx_top/results/1_synth.v; \
	else \
	  cp $(METAL_ECO_RELEASE_ultx_top)/1_synth.v $(METAL_ECO_BUILD)/ultx_top/results/1_synth.v; \
	fi

# The base-layer check must pass a metal change and fail a moved cell, a cell
# swapped for one of the same width (another function, another threshold),
# a layer that the map leaves out, a base layer missing from the map and an
# unreadable layout.
METAL_ECO_SELFTEST ?= $(METAL_ECO_OUT)/selftest
metal_eco_selftest_run = $(METAL_ECO_PYTHON) scripts/check_base_layers.py --layer-map $(METAL_ECO_LAYER_MAP) \
  --flow-map $(METAL_ECO_FLOW_MAP) --base "$(or $(3),$(METAL_ECO_BASE_LAYERS))" --top ultx_chan \
  --report $(METAL_ECO_SELFTEST)/$(1).txt $(METAL_ECO_SELFTEST)/released.gds $(METAL_ECO_SELFTEST)/$(2).gds \
  > $(METAL_ECO_SELFTEST)/$(1).log 2>&1

.PHONY: check-base-layers-selftest
check-base-layers-selftest:
	rm -rf $(METAL_ECO_SELFTEST)
	$(METAL_ECO_PYTHON) scripts/base_layers_cases.py $(METAL_ECO_SELFTEST)
	$(call metal_eco_selftest_run,metal,metal)
	grep -q "^BASE LAYERS PASS" $(METAL_ECO_SELFTEST)/metal.txt
	! $(call metal_eco_selftest_run,moved,moved)
	grep -q "changed only:  NAND2xp5_ASAP7_75t_R at r0 \*1 2.214,0" $(METAL_ECO_SELFTEST)/moved.txt
	! $(call metal_eco_selftest_run,swapped_function,swapped_function)
	grep -q "changed only:  NOR2xp33_ASAP7_75t_R" $(METAL_ECO_SELFTEST)/swapped_function.txt
	! $(call metal_eco_selftest_run,swapped_vt,swapped_vt)
	grep -q "changed only:  NAND2xp5_ASAP7_75t_L" $(METAL_ECO_SELFTEST)/swapped_vt.txt
	! $(call metal_eco_selftest_run,unknown_layer,unknown_layer)
	grep -q "stream layer 150/0 is not in the layer map" $(METAL_ECO_SELFTEST)/unknown_layer.txt
	! $(call metal_eco_selftest_run,missing_base,metal,well fin Gate Poly)
	grep -q "base layer Poly is not in the layer map" $(METAL_ECO_SELFTEST)/missing_base.txt
	! $(call metal_eco_selftest_run,broken,broken)
	grep -q "broken.gds unreadable" $(METAL_ECO_SELFTEST)/broken.txt
	@echo "BASE LAYERS SELFTEST PASS"

endif
