# CLOCK
# The specification's 1.06 GHz grade, for its own sign-off configurations. The layout is built and handed
# off at 833 ps, which also covers this period.
create_clock -name core_clk -period 943 [get_ports core_clk]

# Scan shifting is off in functional mode; mode shift times the enable and the chains.
set_case_analysis 0 [get_ports scan_en]

source constraints/cse_common.sdc
