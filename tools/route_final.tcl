note "check_wiring: [check_wiring] faults"
