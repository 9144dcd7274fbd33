# DETAILED ROUTE OF THE ECO
# Every wire was removed and every net has its guides (flow/eco_guides.tcl).
read_db $::env(ECO_INPUT)
detailed_route -output_drc $::env(ECO_WORK)/eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -or_seed 1 -verbose 1
write_db $::env(ECO_OUTPUT)
