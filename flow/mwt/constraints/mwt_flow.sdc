# The flow repairs against the functional constraints with scan_en left free, rather than held at 0 as in sign-off's
# func mode. Its paths to the scan flops' SE pins and the clock gates' test enables are then timed at the core clock
# with the port budget, and so are the shift paths from each flop to the next one's SI, which gives those short paths
# their hold repair.
set ::mwt_scan_en_free 1
source [file join [file dirname [file normalize [info script]]] mwt_func.sdc]
unset ::mwt_scan_en_free
