# Release 1.3: STATUS bit 6 history_overrun and ID revision 2, from spare
# and tie cells of release 1.2. Nets of release 1.2's final netlist:
#   net8523, _005713_, _005714_, _000675_  tag symbol bits 27 to 30 (POSITION 16 to 19), inverted
#   _000667_, _000669_                     ingress stream_first and slot_start, inverted (flop QN)
#   _057852_                               STATUS write strobe (write at address 0x002)
#   net6305                                write data bit 6
#   net7819                                core reset, inverted
#   _025449_, _024801_                     address == 0x002 and address == 0x000, all 12 bits, inverted
#   _024811_, net8466                      history_read (two buffered copies)
#   net8520                                history_read, inverted
#   _016546_, _016529_, _016518_           read data bits 6, 1 and 0 ahead of their registers,
#                                          which load only through the read clock gate
#   spare_west_13_flop_0_qn,               QN of the two spare flops, which also feed the next
#   spare_west_17_flop_0_qn                flop's scan input in their chains
# The flop spare_west_13_flop_0 holds symbol_fifteen and spare_west_17_flop_0
# holds history_overrun. Both keep their clock, scan enable and chain.

# Symbol 15 of the latest symbol started, one cycle late (west cluster 13)
net eco_symbol_high
connect spare_west_13_nor3_0/A net8523
connect spare_west_13_nor3_0/B _005713_
connect spare_west_13_nor3_0/C _005714_
connect spare_west_13_nor3_0/Y eco_symbol_high
net eco_symbol_high_n
connect spare_west_13_inv_0/A eco_symbol_high
connect spare_west_13_inv_0/Y eco_symbol_high_n
net eco_symbol_fifteen
connect spare_west_13_nor2_0/A eco_symbol_high_n
connect spare_west_13_nor2_0/B _000675_
connect spare_west_13_nor2_0/Y eco_symbol_fifteen
connect spare_west_13_flop_0/D eco_symbol_fifteen

# Host clear of bit 6 (west cluster 13)
net eco_overrun_keep
connect spare_west_13_nand2_0/A _057852_
connect spare_west_13_nand2_0/B net6305
connect spare_west_13_nand2_0/Y eco_overrun_keep
net eco_overrun_clear
connect spare_west_13_inv_1/A eco_overrun_keep
connect spare_west_13_inv_1/Y eco_overrun_clear

# Seventeenth symbol: a symbol start without a slot start after symbol 15
# (west cluster 10)
net eco_slot_start
connect spare_west_10_inv_0/A _000669_
connect spare_west_10_inv_0/Y eco_slot_start
net eco_overrun_event
connect spare_west_10_nor3_0/A _000667_
connect spare_west_10_nor3_0/B eco_slot_start
connect spare_west_10_nor3_0/C spare_west_13_flop_0_qn
connect spare_west_10_nor3_0/Y eco_overrun_event

# Sticky bit, cleared by the host and by a core reset (west cluster 17)
net eco_overrun_hold
connect spare_west_17_nor2_0/A spare_west_17_flop_0_qn
connect spare_west_17_nor2_0/B eco_overrun_clear
connect spare_west_17_nor2_0/Y eco_overrun_hold
net eco_overrun_next
connect spare_west_17_oa21_0/A1 eco_overrun_event
connect spare_west_17_oa21_0/A2 eco_overrun_hold
connect spare_west_17_oa21_0/B net7819
connect spare_west_17_oa21_0/Y eco_overrun_next
connect spare_west_17_flop_0/D eco_overrun_next

# STATUS bit 6 on the read multiplexer (west clusters 17 and 12). Bit 6 of
# every other source is 0 while STATUS is selected, so an XOR adds the bit.
net eco_status_overrun
connect spare_west_17_nor3_0/A _025449_
connect spare_west_17_nor3_0/B _024811_
connect spare_west_17_nor3_0/C spare_west_17_flop_0_qn
connect spare_west_17_nor3_0/Y eco_status_overrun
net eco_read_data_6
connect spare_west_12_xor2_0/A _016546_
connect spare_west_12_xor2_0/B eco_status_overrun
connect spare_west_12_xor2_0/Y eco_read_data_6
connect u_registers.read_data\[6\]$_DFF_P_/D eco_read_data_6

# ID revision 2: bits 1:0 of ID read 10 in place of 01 (west cluster 12)
net eco_identification
connect spare_west_12_inv_0/A _024801_
connect spare_west_12_inv_0/Y eco_identification
net eco_read_data_1
connect spare_west_12_ao21_0/A1 eco_identification
connect spare_west_12_ao21_0/A2 net8520
connect spare_west_12_ao21_0/B _016529_
connect spare_west_12_ao21_0/Y eco_read_data_1
connect u_registers.read_data\[1\]$_DFF_P_/D eco_read_data_1
net eco_read_data_0
connect spare_west_12_oa21_0/A1 _024801_
connect spare_west_12_oa21_0/A2 net8466
connect spare_west_12_oa21_0/B _016518_
connect spare_west_12_oa21_0/Y eco_read_data_0
connect u_registers.read_data\[0\]$_DFF_P_/D eco_read_data_0
