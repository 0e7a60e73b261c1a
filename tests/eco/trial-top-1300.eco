# Invert the interrupt's polarity at the top, 1.3 GHz
# The inverter goes in front of the port's output buffer output148, on the
# net net148 that the register's output inverter _14816_ drives, so that
# reg_irq is low while an interrupt is raised.
take spare_c03_inv0 "invert reg_irq"

net eco_irq_n

cut output148/A
join spare_c03_inv0/A net148
join spare_c03_inv0/Y eco_irq_n
join output148/A eco_irq_n
