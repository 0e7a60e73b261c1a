# Queue-drained interrupt, IRQ_STATUS and IRQ_ENABLE bit 5
# Nets of the base (release 1.1's routed top) by function:
#   _05535_, net3480   the park queue's last pop and its complement
#   _06440_            no write to IRQ_STATUS this cycle
#   _00591_            complement of the command's write data bit 5, _06765_ the bit itself
#   net7313            core reset, high while asserted
#   _14715_            no enabled interrupt among IRQ_STATUS bits 2 to 4, read by
#                      the interrupt level's gate _24856_ on C2
#   _05704_, _05721_   read address is not IRQ_STATUS, not IRQ_ENABLE
#   _05776_            complement of read data bit 5, read by _15922_ on B ahead of
#                      the command's read data register

# Status bit
# next = reset ? 0 : drained | (status & ~(write of one to bit 5))
take spare_c25_flop0 "IRQ_STATUS bit 5"
take spare_c25_nor0 "write of one to IRQ_STATUS bit 5"
take spare_c32_oai0 "status bit 5 set, or kept and not cleared"
take spare_c32_inv0 "complement of the status bit's next value"
take spare_c32_nor0 "status bit 5 cleared by the core reset"

net eco_status_n
net eco_clear
net eco_status_next
net eco_status_next_n
net eco_status_d

join spare_c25_nor0/A _06440_
join spare_c25_nor0/B _00591_
join spare_c25_nor0/Y eco_clear

join spare_c32_oai0/A1 eco_status_n
join spare_c32_oai0/A2 eco_clear
join spare_c32_oai0/B1 net3480
join spare_c32_oai0/B2 net3480
join spare_c32_oai0/Y eco_status_next

join spare_c32_inv0/A eco_status_next
join spare_c32_inv0/Y eco_status_next_n

join spare_c32_nor0/A eco_status_next_n
join spare_c32_nor0/B net7313
join spare_c32_nor0/Y eco_status_d

join spare_c25_flop0/D eco_status_d
join spare_c25_flop0/CLK clknet_leaf_10_clock_top
join spare_c25_flop0/QN eco_status_n

# Enable bit, on the settings registers' gated clock
# next = reset ? 0 : addressed ? write data bit 5 : enable. The select comes
# from the read decode, because a new load on the enables' own select nets
# beside _16319_ made the router patch a third net there.
take spare_c25_flop1 "IRQ_ENABLE bit 5"
take spare_c25_inv0 "IRQ_ENABLE bit 5, true sense"
take spare_c31_inv1 "IRQ_ENABLE addressed"
take spare_c25_aoi0 "enable bit 5 kept or written, complement"
take spare_c25_nor1 "enable bit 5 cleared by the core reset"

net eco_enable_n
net eco_enable
net eco_enable_select
net eco_enable_next_n
net eco_enable_d

join spare_c25_inv0/A eco_enable_n
join spare_c25_inv0/Y eco_enable

join spare_c31_inv1/A _05721_
join spare_c31_inv1/Y eco_enable_select

join spare_c25_aoi0/A1 _05721_
join spare_c25_aoi0/A2 eco_enable
join spare_c25_aoi0/B1 eco_enable_select
join spare_c25_aoi0/B2 _06765_
join spare_c25_aoi0/Y eco_enable_next_n

join spare_c25_nor1/A eco_enable_next_n
join spare_c25_nor1/B net7313
join spare_c25_nor1/Y eco_enable_d

join spare_c25_flop1/D eco_enable_d
join spare_c25_flop1/CLK clknet_leaf_3__04608_
join spare_c25_flop1/QN eco_enable_n

# Interrupt level
# Bit 5 joins bits 2 to 4 ahead of the level's gate, so that the core reset
# masks it there as it masks the others.
take spare_c25_oai0 "enabled bit 5 or bits 2 to 4 raised"
take spare_c32_inv1 "no enabled interrupt among bits 2 to 5"

net eco_raised
net eco_quiet

join spare_c25_oai0/A1 eco_status_n
join spare_c25_oai0/A2 eco_enable_n
join spare_c25_oai0/B1 _14715_
join spare_c25_oai0/B2 _14715_
join spare_c25_oai0/Y eco_raised

join spare_c32_inv1/A eco_raised
join spare_c32_inv1/Y eco_quiet

cut _24856_/C2
join _24856_/C2 eco_quiet

# Read data bit 5 of both registers
take spare_c31_oai0 "bit 5 of IRQ_STATUS or IRQ_ENABLE read"
take spare_c31_inv0 "read data bit 5 of the other registers"
take spare_c31_nor0 "complement of read data bit 5"

net eco_read_hit
net eco_read_other
net eco_read_n

join spare_c31_oai0/A1 _05704_
join spare_c31_oai0/A2 eco_status_n
join spare_c31_oai0/B1 _05721_
join spare_c31_oai0/B2 eco_enable_n
join spare_c31_oai0/Y eco_read_hit

join spare_c31_inv0/A _05776_
join spare_c31_inv0/Y eco_read_other

join spare_c31_nor0/A eco_read_other
join spare_c31_nor0/B eco_read_hit
join spare_c31_nor0/Y eco_read_n

cut _15922_/B
join _15922_/B eco_read_n
