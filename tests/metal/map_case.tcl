# A patch of three gates beside the count-update stage, in the form that
# scripts/eco_patch.py writes, for the spare mapping's own test
eco_cell {case_1} INVx1_ASAP7_75t_R
eco_cell {case_2} NOR2x1_ASAP7_75t_SL
eco_cell {case_3} AO21x1_ASAP7_75t_L
eco_connect {case_1} A pin {contexts.d3_overrun$_DFF_P_} QN
eco_connect {case_2} A new {case_1} Y
eco_connect {case_2} B pin {contexts.count_low_hook.gate} Y
eco_connect {case_3} A1 new {case_2} Y
eco_connect {case_3} A2 pin {contexts.d3_overrun$_DFF_P_} QN
eco_connect {case_3} B new {case_1} Y
eco_rewire {contexts.count_low_hook.gate} B new {case_3} Y
