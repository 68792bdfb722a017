# ----------------------------------------------------------------------------
# uncorrected_alarm.map : spare cells that carry registers of the RTL
# ----------------------------------------------------------------------------

# spare instance   register instance of the synthesized RTL
spare_016_flop     u_ring.u_regs.uncorrected_alarm$_DFFE_PP_
