# signal routing allowed up to M8; check_floorplan.py must fail on these settings
export MAX_ROUTING_LAYER = M8
