# ASU lane, place and route

# Functional clock with scan_en left free, so that its tree is built and shift paths get hold repair
set sdc_mode func
set sdc_test_inputs free
source [file join [file dirname [info script]] asu_lane.sdc]
