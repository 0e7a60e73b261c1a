# No edit at the top
# The top's GDS is merged again with the partition of another ECO, given as
# WAY_ECO, and its timing is reported with that partition's views.
