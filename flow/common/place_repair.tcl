# the stock placement stage repairs only slew, capacitance and fanout; setup is repaired here,
# ahead of detailed placement, which legalizes what repair inserts
estimate_parasitics -placement
repair_timing_helper -setup
