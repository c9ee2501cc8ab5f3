# Slice ECO: clipped samples excluded from the bank writes and counted

# The ECO is applied to the signed-off database by a script of its own once
# the base revision is frozen. Until then this file stops a run that reaches it.
error "eco: the slice ECO has no script yet"
