# Top level, functional mode

# Hold scan shift off, as in normal operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] atc_top.sdc]
