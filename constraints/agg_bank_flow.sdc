# Bank partition, timing for the layout steps (ps, fF)

source constraints/agg_bank_func.sdc

# The layout steps keep scan_en free, so that shift paths get their hold repair too.
unset_case_analysis [get_ports scan_en]
