# ECO 1 on the released layout
[frozen]
start = "build/flow/pnr/final/rcmd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed layout of release 1.1: new cells in free sites, every start cell where it was"

# The ECO's size, from the patch's estimate (run record ECO 1): about 115 new cells, the
# late term of each channel (25) and the pick and the OR (4 to 7) with the inverters that
# the flops' polarity asks for (8 to 10); no start cell removed or resized; the new nets and
# the start nets that gain or lose a pin, about 160.
[[goal]]
figure = "cells_added"
max = 130

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 180

# The late-record runs fail on the released row store
[[fault]]
patch = "eco/faults/released_row_store.patch"
build = "make eco-src"
fails = "bench"
