# setup repair with placement wires, which the stock flow does only after the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
