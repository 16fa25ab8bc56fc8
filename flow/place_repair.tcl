# the detailed placement step reads the platform's RC script after its hook, so the cut layers are set again
source $::env(LAYER_PARASITICS_FILE)

# setup repair at placement, so that later stages start from timing that closes
estimate_parasitics -placement
repair_timing_helper -setup

source [file join [file dirname [info script]] detail_place.tcl]
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns
