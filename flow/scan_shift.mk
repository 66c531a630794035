# scan shift simulation of both levels on their laid-out netlists

FLOW_BUILD ?= build/flow
SCAN_SHIFT_WORK ?= build/scan_shift
SCAN_SHIFT_JOBS ?= 2

# SCAN_SHIFT_STAGE=3_place runs on the placed databases
SCAN_SHIFT_STAGE ?= 6_final
SCAN_SHIFT_CHAN_ODB ?= $(FLOW_BUILD)/ultx_chan/results/$(SCAN_SHIFT_STAGE).odb
SCAN_SHIFT_TOP_ODB ?= $(FLOW_BUILD)/ultx_top/results/$(SCAN_SHIFT_STAGE).odb

SCAN_SHIFT = FLOW_BUILD=$(FLOW_BUILD) SCAN_SHIFT_JOBS=$(SCAN_SHIFT_JOBS) bash scripts/scan_shift.sh
SCAN_SHIFT_CHAN = SCAN_SHIFT_OUT=$(SCAN_SHIFT_WORK)/ultx_chan \
  $(SCAN_SHIFT) ultx_chan $(SCAN_SHIFT_CHAN_ODB)
SCAN_SHIFT_TOP = SCAN_SHIFT_OUT=$(SCAN_SHIFT_WORK)/ultx_top \
  $(SCAN_SHIFT) ultx_top $(SCAN_SHIFT_TOP_ODB) $(SCAN_SHIFT_CHAN_ODB)

.PHONY: scan-shift scan-shift-chan scan-shift-top scan-shift-selftest

scan-shift-chan:
	$(SCAN_SHIFT_CHAN)

scan-shift-top:
	$(SCAN_SHIFT_TOP)

# both levels run one after the other, each on its own thread budget
scan-shift:
	@status=0; \
	$(SCAN_SHIFT_CHAN) || status=1; \
	$(SCAN_SHIFT_TOP) || status=1; \
	if [ $$status -eq 0 ]; then echo "SCAN SHIFT PASS"; else echo "SCAN SHIFT FAIL"; fi; \
	exit $$status

# The check must fail on a missing database, on a cut simulation record and
# on a channel netlist with one scan input rewired, and must pass the same
# netlist with buffers added in front of clock and scan pins.
SCAN_SHIFT_SELFTEST = $(SCAN_SHIFT_WORK)/selftest

scan-shift-selftest:
	rm -rf $(SCAN_SHIFT_SELFTEST)
	mkdir -p $(SCAN_SHIFT_SELFTEST)

	! SCAN_SHIFT_OUT=$(SCAN_SHIFT_SELFTEST)/missing $(SCAN_SHIFT) ultx_chan \
	  $(SCAN_SHIFT_SELFTEST)/missing.odb > $(SCAN_SHIFT_SELFTEST)/missing.log 2>&1
	grep -q "^SCAN SHIFT FAIL ultx_chan: .*missing.odb not found" $(SCAN_SHIFT_SELFTEST)/missing.log

	SCAN_SHIFT_DB=$(SCAN_SHIFT_CHAN_ODB) SCAN_SHIFT_NETLIST=$(SCAN_SHIFT_SELFTEST)/ultx_chan.v \
	  openroad -no_init -exit -threads 1 scripts/scan_shift_netlist.tcl \
	  > $(SCAN_SHIFT_SELFTEST)/netlist.log 2>&1
	python3 scripts/scan_shift.py buffer --netlist $(SCAN_SHIFT_SELFTEST)/ultx_chan.v \
	  --out $(SCAN_SHIFT_SELFTEST)/buffered.v
	SCAN_SHIFT_OUT=$(SCAN_SHIFT_SELFTEST)/buffered $(SCAN_SHIFT) ultx_chan \
	  $(SCAN_SHIFT_SELFTEST)/buffered.v

	head -n 1000 $(SCAN_SHIFT_SELFTEST)/buffered/shift.log > $(SCAN_SHIFT_SELFTEST)/cut.log
	! python3 scripts/scan_shift.py check --expected $(SCAN_SHIFT_SELFTEST)/buffered/expected.json \
	  --log $(SCAN_SHIFT_SELFTEST)/cut.log > $(SCAN_SHIFT_SELFTEST)/cut.txt
	grep -q "^SCAN SHIFT FAIL ultx_chan" $(SCAN_SHIFT_SELFTEST)/cut.txt

	python3 scripts/scan_shift.py rewire --netlist $(SCAN_SHIFT_SELFTEST)/ultx_chan.v \
	  --chain-file $(FLOW_BUILD)/ultx_chan/scan/scan_chains.txt --chain 0 \
	  --out $(SCAN_SHIFT_SELFTEST)/rewired.v
	! SCAN_SHIFT_OUT=$(SCAN_SHIFT_SELFTEST)/rewired $(SCAN_SHIFT) ultx_chan \
	  $(SCAN_SHIFT_SELFTEST)/rewired.v > $(SCAN_SHIFT_SELFTEST)/rewired.log 2>&1
	cat $(SCAN_SHIFT_SELFTEST)/rewired.log
	grep -q "^ultx_chan chain 0 .* FAIL .*shift length" $(SCAN_SHIFT_SELFTEST)/rewired.log
	grep -q "^ultx_chan chain 1 .* PASS$$" $(SCAN_SHIFT_SELFTEST)/rewired.log
	grep -q "^SCAN SHIFT FAIL ultx_chan" $(SCAN_SHIFT_SELFTEST)/rewired.log
	@echo "SCAN SHIFT SELFTEST PASS"
