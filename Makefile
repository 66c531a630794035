include flow/ci.mk
include flow/flow.mk
