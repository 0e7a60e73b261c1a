# Way partition without its clock
set_load 5.0 [all_outputs]
