# Sign-off of the top, revision B
# Run with -D rev=b. The included file sets rev to a and this file cannot override it, so
# without it the run signs off revision A, and the frozen check fails on a start that is its
# own final layout.
include = "signoff/ctr_pool.toml"

# Pins against revision A
# The outline cannot be kept, because revision B's die is 8.640 um narrower on the east.
# make signoff REV=b builds revision A's top first, and the check fails while it is missing.
[frozen]
start = "build/ctr_pool-a/6_final.odb"
keep = ["pins", "pin_order"]
reason = "revision B takes revision A's place on the chip, so the chip's wiring to the top's pins must fit both"
