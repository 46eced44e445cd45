# ============================================================================
# eco_droute.tcl
# Detailed route of the routed milvus_nav's ECO, a stage of its own
# ============================================================================

# The repair stage (eco.tcl) ends with the database before the detailed
# route, 5_3_eco_groute.odb, and the state that the route needs beside it.
# Each attempt of this stage starts from that database, so that a route that
# stops, or a session that ends, costs the route and not the repairs.

source [file join [file dirname [info script]] setup.tcl]

set out_dir    $::env(TOP_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir $out_dir/logs

# The ECO's detailed route stops after 30 rounds. On R17's routed top (1,466
# hold buffers, 2,807 nets rerouted) the violations went 5,423, 675, 485,
# 87, 35, 33, 32 and 32 in the first eight, and each later round took about
# 2.8 minutes, nearly all on one thread. In R22 rounds 13 to 20 took the
# count from 28 to 16. R29's went from 21 to 10 in round 19 and ended at
# 10, so the rounds stop at 30.
set eco_route_rounds 30

# The ECO's detailed route can stop with DRT-1231 (a pin without access
# point) on a net that the repair did not touch: the router takes a pin into
# a worker where that net's old wire meets it, and finds none of the pin's
# present access points inside the worker. The attempt then exits with
# status 3 and the make recipe takes the pins that the router names into
# 5_3_eco_pins.txt. The next attempt starts from 5_3_eco_groute.odb again,
# takes the wires of the named pins' nets as well, and routes again. No
# attempt reroutes every net, since the other nets' wires are those on which
# the repair was timed.
set eco_pins_file   $out_dir/5_3_eco_pins.txt
set eco_route_odb   $out_dir/5_3_eco_groute.odb
set eco_route_state $out_dir/5_3_eco_groute_state.tcl
if {![info exists ::env(ECO_ATTEMPT)] || ![string is integer -strict $::env(ECO_ATTEMPT)] ||
    $::env(ECO_ATTEMPT) < 1} {
    error "eco_droute: ECO_ATTEMPT must name the attempt, from 1"
}
set eco_attempt $::env(ECO_ATTEMPT)

source [file join [file dirname [info script]] eco_retry.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
