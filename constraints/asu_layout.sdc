# ASU top, place and route

# Functional clocks with scan_en and test_mode left free, so that their trees are built and shift paths get hold repair
set sdc_mode func
set sdc_test_inputs free
source [file join [file dirname [info script]] asu.sdc]
