note "finish_route: [finish_route] markers left"
note "check_wiring: [check_wiring] faults"
