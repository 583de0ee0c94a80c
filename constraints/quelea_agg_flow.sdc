# Top level, timing for the layout steps (ps, fF)

source constraints/quelea_agg_func.sdc

# The layout steps keep the test inputs free, so that shift and bypass paths get their hold repair too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
