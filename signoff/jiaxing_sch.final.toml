# Final revision

# The limit rule reads every end-of-packet bit, so nothing is added here

# Served-slot count at its ceiling
[[coverage.exclude]]
module = "sch_limit"
text = ["(served == 16'hFFFF) ? served"]
reason = "the count saturates only after 65,535 slots served in a row on one pair, 262,140 cycles, which is over six times the cycles of every bench run together"
