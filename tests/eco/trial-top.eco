# Invert the interrupt's polarity at the top
# The inverter goes in front of the port's output buffer output148, on the
# net net3396 that the hold buffer hold3675 drives from the register's output
# inverter _14777_, so that reg_irq is low while an interrupt is raised.
take spare_c06_inv0 "invert reg_irq"

net eco_irq_n

cut output148/A
join spare_c06_inv0/A net3396
join spare_c06_inv0/Y eco_irq_n
join output148/A eco_irq_n
