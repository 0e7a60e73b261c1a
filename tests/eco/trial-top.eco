# Invert the interrupt's polarity at the top
# The inverter goes in front of the port's output buffer output148, on the
# net net7820 that the hold buffer hold8137 drives from the register's output
# inverter _14746_, so that reg_irq is low while an interrupt is raised.
take spare_c02_inv0 "invert reg_irq"

net eco_irq_n

cut output148/A
join spare_c02_inv0/A net7820
join spare_c02_inv0/Y eco_irq_n
join output148/A eco_irq_n
