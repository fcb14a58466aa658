# The flow repairs against the functional constraints with scan_en left free, rather than held at 0 as in sign-off's
# func mode. The shift paths from each flop to the next one's SI are then timed too, which gives those short paths
# their hold repair.
set ::mwt_scan_en_free 1
source [file join [file dirname [file normalize [info script]]] mwt_func.sdc]
unset ::mwt_scan_en_free

# scan_en changes only while the tester holds the clocks between shift and capture, and sign-off times none of its
# paths, so its tree to the scan flops and clock gates gets the whole period
set_input_delay {*}$core -max 0 [get_ports scan_en]

# Signal nets are limited to 28 loads, so that repair builds their trees by sink cluster and no net reaches 30 pins.
# The derivation is in the implementation flow, Fanout plan. Sign-off's mode constraints carry no fanout limit.
set_max_fanout 28 [current_design]
