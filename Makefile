include flow/ci.mk
include flow/flow.mk
include flow/xcheck.mk
