# ----------------------------------------------------------------------------
# uncorrected_alarm.eco : ECC_ALARM bit 1 from spare cells
# ----------------------------------------------------------------------------

# Nets of the base taken as they are, each checked for its function in
# the base's final netlist, since repair renames and restructures logic
#   _039575_               no write access, ~(serving & held_write)
#   _039643_               held_address is not 0x21
#   _000403_               ~held_data[1]
#   _052014_               reset, or a write to ECC_UNCORRECTED
#   _052157_               no uncorrectable-error event, nor reset or write
#   _029761_               ~reset, the core reset register's QN
#   _051902_               read data bit 1 of every other register
#   spare_016_flop_scan_q  ~alarm, the spare flop's QN

# ----------------------------------------------------------------------------
# Clear: a write of 1 to bit 1 of ECC_ALARM
# ----------------------------------------------------------------------------

break spare_005_nor2_0 A
break spare_005_nor2_0 B
make  spare_005_nor2_0 A _039575_
make  spare_005_nor2_0 B _039643_
make  spare_005_nor2_0 Y eco_alarm_write

break spare_005_inv_0  A
make  spare_005_inv_0  A eco_alarm_write
make  spare_005_inv_0  Y eco_alarm_write_n

break spare_005_nor2_1 A
break spare_005_nor2_1 B
make  spare_005_nor2_1 A eco_alarm_write_n
make  spare_005_nor2_1 B _000403_
make  spare_005_nor2_1 Y eco_alarm_clear

# ----------------------------------------------------------------------------
# Set: an error that ECC_UNCORRECTED counts
# ----------------------------------------------------------------------------

# Low unless an event comes without reset or a write of the counter
break spare_016_nor2_0 A
break spare_016_nor2_0 B
make  spare_016_nor2_0 A _052014_
make  spare_016_nor2_0 B _052157_
make  spare_016_nor2_0 Y eco_alarm_set

# ----------------------------------------------------------------------------
# Next state: set wins over clear, reset over both
# ----------------------------------------------------------------------------

break spare_016_nor2_1 A
break spare_016_nor2_1 B
make  spare_016_nor2_1 A spare_016_flop_scan_q
make  spare_016_nor2_1 B eco_alarm_clear
make  spare_016_nor2_1 Y eco_alarm_keep

break spare_015_nor2_0 A
break spare_015_nor2_0 B
make  spare_015_nor2_0 A eco_alarm_set
make  spare_015_nor2_0 B eco_alarm_keep
make  spare_015_nor2_0 Y eco_alarm_idle

break spare_015_inv_0  A
make  spare_015_inv_0  A _029761_
make  spare_015_inv_0  Y eco_alarm_reset

break spare_015_nor2_1 A
break spare_015_nor2_1 B
make  spare_015_nor2_1 A eco_alarm_reset
make  spare_015_nor2_1 B eco_alarm_idle
make  spare_015_nor2_1 Y eco_alarm_next

break spare_016_flop   D
make  spare_016_flop   D eco_alarm_next

# ----------------------------------------------------------------------------
# Read: bit 1 of ECC_ALARM into read_data[1]
# ----------------------------------------------------------------------------

break spare_004_nor2_0 A
break spare_004_nor2_0 B
make  spare_004_nor2_0 A _039643_
make  spare_004_nor2_0 B spare_016_flop_scan_q
make  spare_004_nor2_0 Y eco_alarm_read

break u_ring.u_regs.read_data\[1\]$_DFF_P_ D
break spare_004_nor2_1 A
break spare_004_nor2_1 B
make  spare_004_nor2_1 A _051902_
make  spare_004_nor2_1 B eco_alarm_read
make  spare_004_nor2_1 Y eco_read_data_1_n

break spare_004_inv_0  A
make  spare_004_inv_0  A eco_read_data_1_n
make  spare_004_inv_0  Y eco_read_data_1
make  u_ring.u_regs.read_data\[1\]$_DFF_P_ D eco_read_data_1
