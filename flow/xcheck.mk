XCHECK_WORK ?= build/xcheck

.PHONY: xcheck xcheck-selftest

xcheck:
	XCHECK_OUT=$(XCHECK_WORK) bash scripts/xcheck.sh

# the check must fail on a register block whose read data has lost its reset
xcheck-selftest:
	mkdir -p $(XCHECK_WORK)/selftest
	sed '/^ *reg_rdata <= 32.d0;$$/d' rtl/top/ultx_regs.sv > $(XCHECK_WORK)/selftest/ultx_regs.sv
	! cmp -s rtl/top/ultx_regs.sv $(XCHECK_WORK)/selftest/ultx_regs.sv
	! XCHECK_OUT=$(XCHECK_WORK)/selftest bash scripts/xcheck.sh $(XCHECK_WORK)/selftest/ultx_regs.sv \
	  > $(XCHECK_WORK)/selftest/xcheck.log 2>&1
	cat $(XCHECK_WORK)/selftest/xcheck.log
	grep -q "reg_rdata is [0-9a-fxzXZ]* when reg_ack rises" $(XCHECK_WORK)/selftest/xcheck.log
	grep -q "^XCHECK FAIL" $(XCHECK_WORK)/selftest/xcheck.log
