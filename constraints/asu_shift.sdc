# ASU top, scan shift mode

set sdc_mode shift
set sdc_test_inputs held
source [file join [file dirname [info script]] asu.sdc]
