# Stepping B: the base's routed database after timing ECO rounds (eco/), at 7.13 ns
[[goal]]
figure = "period_ns"
max = 7.13

[[goal]]
figure = "cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1000

[frozen]
start = "$results/base/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "stepping B changes only the period; RTL, outline, pins, macro placement, grid and tree structure are frozen"

# The workload runs at the functional period of stepping B.
[power]
workload = "test=workload +period_ns=7.13"
