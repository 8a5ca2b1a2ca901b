# rsc functional mode at the 10.0 ns grade of release 6.0: 100 MHz pixel clock, 90 MHz fabric clock
set pixel_period 10.0
set fabric_period 11.111

# The integrator ties both test inputs low in functional use.
set test_mode_value 0

source [file join [file dirname [info script]] rsc_common.sdc]
