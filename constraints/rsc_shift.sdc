# rsc scan shift mode: both clocks at 25 MHz
set pixel_period 40.0
set fabric_period 40.0

# The tester holds scan_mode and scan_en high while it shifts.
set test_mode_value 1

source [file join [file dirname [info script]] rsc_common.sdc]
