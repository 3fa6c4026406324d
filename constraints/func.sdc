# In function the scan shift and the reset bypass stay off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] aligner.sdc]
