# The same patch with a full adder, a function that no island holds
eco_cell {case_1} INVx1_ASAP7_75t_R
eco_cell {case_2} FAx1_ASAP7_75t_R
eco_connect {case_1} A pin {contexts.d3_overrun$_DFF_P_} QN
eco_connect {case_2} A new {case_1} Y
eco_connect {case_2} B pin {contexts.count_low_hook.gate} Y
eco_connect {case_2} CI pin {contexts.d3_overrun$_DFF_P_} QN
eco_rewire {contexts.count_low_hook.gate} B new {case_2} CON
