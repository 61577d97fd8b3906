# ASU lane, functional mode

set sdc_mode func
set sdc_test_inputs held
source [file join [file dirname [info script]] asu_lane.sdc]
