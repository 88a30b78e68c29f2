# repair on extracted wires, then the router's own clean-up and wiring check
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN)
note "finish_route: [finish_route] markers left"
note "check_wiring: [check_wiring] faults"
