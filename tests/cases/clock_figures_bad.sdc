# ----------------------------------------------------------------------------
# clock_figures_bad.sdc : functional constraints, ring_clk on a data port
# ----------------------------------------------------------------------------

source constraints/func.sdc

# The ring clock redefined on a data input, which clocks no register
create_clock -name ring_clk -period 8000 [get_ports ring_in_valid]
