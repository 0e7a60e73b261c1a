# Stretch each corrected event of the partition over two cycles
# The D net of the evt_corrected register, _15039_, is the event with reset
# already applied, and net1724 is the inverted core reset. The flop keeps the
# event of the cycle before, and the OAI gate makes the event, or the one
# before while out of reset, for the register's D input.
take spare_c27_flop0 "hold the corrected event of the cycle before"
take spare_c27_inv0 "invert the event"
take spare_c27_oai0 "join the event with the one before"

net eco_corrected_n
net eco_corrected_before_n
net eco_corrected_stretched

join spare_c27_flop0/D _15039_
join spare_c27_flop0/CLK clknet_leaf_14_core_clk
join spare_c27_flop0/QN eco_corrected_before_n

join spare_c27_inv0/A _15039_
join spare_c27_inv0/Y eco_corrected_n

join spare_c27_oai0/A1 eco_corrected_n
join spare_c27_oai0/A2 eco_corrected_n
join spare_c27_oai0/B1 net1724
join spare_c27_oai0/B2 eco_corrected_before_n
join spare_c27_oai0/Y eco_corrected_stretched

cut evt_corrected$_SDFF_PP0_/D
join evt_corrected$_SDFF_PP0_/D eco_corrected_stretched
