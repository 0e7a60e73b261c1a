# Invert the interrupt's polarity at the top
# The inverter goes in front of the port's output buffer output150, on the
# net net150 that the register's output inverter _14773_ drives, so that
# reg_irq is low while an interrupt is raised. The hold buffers stay on the
# port's side of output150.
take spare_c05_inv0 "invert reg_irq"

net eco_irq_n

cut output150/A
join spare_c05_inv0/A net150
join spare_c05_inv0/Y eco_irq_n
join output150/A eco_irq_n
