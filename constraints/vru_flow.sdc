set core_period 709
set lnk_period 800
set cfg_divide 2
set core_setup_uncertainty 21.3
set cfg_setup_uncertainty 42.6
set lnk_setup_uncertainty 24.0
set scan_state ""
source [file join [file dirname [info script]] vru.sdc]
