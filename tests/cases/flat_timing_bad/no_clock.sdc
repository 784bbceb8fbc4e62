# no clock at all, so that every register clock pin is unclocked
set_load 5 [all_outputs]
