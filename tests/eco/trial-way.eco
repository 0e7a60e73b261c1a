# Stretch each corrected event of the partition over two cycles
# The flop keeps the event of the cycle before, and the NAND joins both
# ahead of the evt_corrected register, whose D net _14799_ is the event and
# _08827_ its complement.
take spare_c27_flop0 "hold the corrected event of the cycle before"
take spare_c27_nand0 "join the event with the one before"

net eco_corrected_before_n
net eco_corrected_stretched

join spare_c27_flop0/D _14799_
join spare_c27_flop0/CLK clknet_leaf_23_core_clk
join spare_c27_flop0/QN eco_corrected_before_n

join spare_c27_nand0/A _08827_
join spare_c27_nand0/B eco_corrected_before_n
join spare_c27_nand0/Y eco_corrected_stretched

cut evt_corrected$_SDFF_PP0_/D
join evt_corrected$_SDFF_PP0_/D eco_corrected_stretched
