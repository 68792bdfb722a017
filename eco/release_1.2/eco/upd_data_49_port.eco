# ----------------------------------------------------------------------------
# upd_data_49_port.eco : a spare buffer at the pin of upd_data[49]
# ----------------------------------------------------------------------------

# A study on release 1.2, not part of it. The base's global-route repair
# left upd_data[49] driving 90 um of M5 and M4 to its input buffer
# rebuffer1653. The buffer of spare group 068, 30 um from the pin, takes
# the port and drives that wire, so that the port's load is a short wire
# and one buffer input, as at every other input port.

break spare_068_buf A
break rebuffer1653  A
make  spare_068_buf A upd_data[49]
make  spare_068_buf Y eco_upd_data_49
make  rebuffer1653  A eco_upd_data_49
