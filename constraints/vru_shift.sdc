set core_period 10000
set lnk_period 10000
set cfg_divide 1
set core_setup_uncertainty 300
set cfg_setup_uncertainty 300
set lnk_setup_uncertainty 300
set scan_state 1
source [file join [file dirname [info script]] vru.sdc]
