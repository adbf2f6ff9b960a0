# Setup repair on the placed top, before the cells are legalized

# Placement leaves the long buses between the strips and the west strip with weak
# drivers. Repairing here lets detailed placement legalize the new buffers.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

source $::env(CADC_HOME)/flow/common/supplies.tcl
