# Edits that the stage must refuse, 1.3 GHz
# A register is no spare, cluster 99 does not exist, the NAND of cluster 28
# is taken twice, and the flop of cluster 5, at the far corner of the
# partition, is joined to a net beside the evt_corrected register.
take evt_corrected$_SDFF_PP0_ "no spare"
take spare_c99_nand0 "no such cell"
take spare_c28_nand0 "first use"
take spare_c28_nand0 "second use"
take spare_c05_flop0 "out of reach"

net eco_far

join spare_c05_flop0/D _14720_
join spare_c05_flop0/CLK clknet_leaf_13_core_clk
join spare_c05_flop0/QN eco_far
join spare_c28_nand0/A eco_far
join spare_c28_nand0/Y spare_c28_low
