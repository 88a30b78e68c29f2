# outline of A0, so that the grade drops into A0's place in the core's tile
set fixed_core {198.666 165.510}
