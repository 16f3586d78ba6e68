# Balaton-SGM window-of-8 derivative, scan shift mode

# Clocks, ports and budgets of the base
source constraints/balaton_sgm_shift.sdc
