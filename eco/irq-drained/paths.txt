u_reg_port.u_irq_sync.irq_core$_SDFF_PP0_/D
u_sequencer.cmd_rdata[5]$_SDFF_PP0_/D
spare_c25_flop0/D
spare_c25_flop1/D
