# Deliberate test bug: the result flop of the merge takes a constant, so
# res_valid never rises
/u_merge.res_valid\$_SDFF_PP0_ /,/;/s/\.D([^)]*)/.D(1'b0)/
