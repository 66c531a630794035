# A stand-in for ORFS in the stage keeper's test (make ci-stage-keep): every
# stage target but finish does nothing, and finish merges the GDS as ORFS's
# does, through a phony prerequisite, so that each run writes a new file.
R ?= results

.PHONY: synth floorplan 3_3_place_gp place cts grt route finish check-klayout
synth floorplan 3_3_place_gp place cts grt route check-klayout:
	@:

finish: $(R)/6_final.gds

$(R)/6_final.gds: check-klayout $(R)/6_final.odb
	date +%s%N > $@
