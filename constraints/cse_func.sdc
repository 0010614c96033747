# CLOCK
create_clock -name core_clk -period 833 [get_ports core_clk]

# Scan shifting is off in functional mode; mode shift times the enable and the chains.
set_case_analysis 0 [get_ports scan_en]

source constraints/cse_common.sdc
