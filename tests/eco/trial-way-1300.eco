# Stretch each corrected event of the partition over two cycles, 1.3 GHz
# The D net of the evt_corrected register, _14720_, is the event with reset
# already applied, and net6014 is the inverted core reset. The flop keeps the
# event of the cycle before, and the OAI gate makes the event, or the one
# before while out of reset, for the register's D input.
take spare_c28_flop0 "hold the corrected event of the cycle before"
take spare_c28_inv0 "invert the event"
take spare_c28_oai0 "join the event with the one before"

net eco_corrected_n
net eco_corrected_before_n
net eco_corrected_stretched

join spare_c28_flop0/D _14720_
join spare_c28_flop0/CLK clknet_leaf_13_core_clk
join spare_c28_flop0/QN eco_corrected_before_n

join spare_c28_inv0/A _14720_
join spare_c28_inv0/Y eco_corrected_n

join spare_c28_oai0/A1 eco_corrected_n
join spare_c28_oai0/A2 eco_corrected_n
join spare_c28_oai0/B1 net6014
join spare_c28_oai0/B2 eco_corrected_before_n
join spare_c28_oai0/Y eco_corrected_stretched

cut evt_corrected$_SDFF_PP0_/D
join evt_corrected$_SDFF_PP0_/D eco_corrected_stretched
