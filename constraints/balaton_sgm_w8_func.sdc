# Balaton-SGM window-of-8 derivative, functional mode

# Clocks, ports and budgets of the base
source constraints/balaton_sgm_func.sdc
