# The flow repairs against the functional constraints with scan_en left free, rather than held at 0 as in sign-off's
# func mode. Its paths to the scan flops' SE pins and the clock gates' test enables are then timed at the core clock,
# and so are the shift paths from each flop to the next one's SI, which gives those short paths their hold repair.
set ::mwt_scan_en_free 1
source [file join [file dirname [file normalize [info script]]] mwt_func.sdc]

# scan_en changes only between shift and capture, around the tester's 10 ns cycles, so its paths to the scan flops'
# SE pins and the clock gates get four core periods for setup, with their hold check kept at the launch edge.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
