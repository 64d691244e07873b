# Functional mode constraints of the 1.0 GHz grade (ps, fF)
# The grade keeps every constraint of the 900 MHz block and changes only the period of core_clk. Its setup and hold
# uncertainty (27 and 8 ps), the port budgets in ps and every exception are those of flow/pau_func.sdc, which is
# read here with the period set first.
set ::pau_core_clk_period 1000
source flow/pau_func.sdc
