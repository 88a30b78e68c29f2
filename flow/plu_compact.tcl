# The compact derivative keeps A0's die width and is 529 rows tall: its core is
# A0's width by 513 rows, with A0's margin of 8 rows on each side.
set fixed_core {198.666 138.510}

# its own outline targets: the core is 1.434:1 and the die 1.421:1
set core_utilization 0.55
set aspect_ratio 1.43
