# ASU pool, scan shift mode

set sdc_mode shift
set sdc_test_inputs held
source [file join [file dirname [info script]] asu_pool.sdc]
