s/^set core_setup_uncertainty 21\.3$/set core_setup_uncertainty 121.3/
