# ----------------------------------------------------------------------------
# clock.tcl : clock tree settings of rxd
# ----------------------------------------------------------------------------

# LVT tree cells. BUFx12 drives the trunks.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# Registers on port paths must sit within 30 ps of the mean arrival.
set clock_max_skew_ps 30

# The tree builder would put the 36 SRAMs on a macro tree of their own,
# which has clocked SRAMs up to 150 ps ahead of their registers. Their
# clock pins leave the clock before the tree is built and join the
# nearest leaf net of the register tree after it.
set clock_macro_pins  clk
