include flow/ci.mk
include flow/flow.mk
include flow/xcheck.mk
include flow/scan_shift.mk
include flow/checks.mk
include flow/handoff.mk
include flow/metal_eco.mk
