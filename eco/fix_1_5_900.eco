# Release 1.5 at 900 MHz: protected loads are not logged while alias checking is off, and
# the core takes only an answer that pclk gave after its reset began. Spare modules:
# spare_2_3 for the clk_core side of the APB registers, spare_3_3 for the pclk side and
# spare_1_3 for the alias table's third stage.

# Gate the load's term of needs_entry with CTRL.ALIAS_EN: the inverter that gave
# m3_protect from its flop's QN now takes the OR of both flops' QN
disconnect _42866_ A
disconnect spare_1_3_nor_0 A
disconnect spare_1_3_nor_0 B
connect spare_1_3_nor_0 A _10105_
connect spare_1_3_nor_0 B _10106_
connect spare_1_3_nor_0 Y eco_fix_protect
disconnect spare_1_3_inv_0 A
connect spare_1_3_inv_0 A eco_fix_protect
connect spare_1_3_inv_0 Y eco_fix_protect_n
connect _42866_ A eco_fix_protect_n

# Hold the answer that the reset finds in a spare flop; its QN is the request
disconnect spare_2_3_inv_2 A
connect spare_2_3_inv_2 A net3402
connect spare_2_3_inv_2 Y eco_fix_reset_n
disconnect spare_2_3_sdfh_0 D
disconnect spare_2_3_aoi_0 A1
disconnect spare_2_3_aoi_0 A2
disconnect spare_2_3_aoi_0 B1
disconnect spare_2_3_aoi_0 B2
connect spare_2_3_aoi_0 A1 net3402
connect spare_2_3_aoi_0 A2 scan_chain_2_48594
connect spare_2_3_aoi_0 B1 eco_fix_reset_n
connect spare_2_3_aoi_0 B2 _10677_
connect spare_2_3_aoi_0 Y eco_fix_held_d
connect spare_2_3_sdfh_0 D eco_fix_held_d

# Send the request to pclk through the synchronizer that carried cfg_need
disconnect u_apb.u_need_sync.first_stage$_DFF_P_ D
connect u_apb.u_need_sync.first_stage$_DFF_P_ D scan_chain_2_48594

# An answer that matches the request sets record_cleared
disconnect spare_2_3_xor_0 A
disconnect spare_2_3_xor_0 B
connect spare_2_3_xor_0 A _10677_
connect spare_2_3_xor_0 B scan_chain_2_48594
connect spare_2_3_xor_0 Y eco_fix_match
disconnect spare_2_3_inv_0 A
connect spare_2_3_inv_0 A eco_fix_match
connect spare_2_3_inv_0 Y eco_fix_match_n
disconnect _70901_ A2
connect _70901_ A2 eco_fix_match_n

# Capture the configuration with the answer, and a held request no longer
disconnect spare_2_3_nor_0 A
disconnect spare_2_3_nor_0 B
connect spare_2_3_nor_0 A eco_fix_reset_n
connect spare_2_3_nor_0 B eco_fix_match_n
connect spare_2_3_nor_0 Y eco_fix_answered
disconnect _45741_ A1
connect _45741_ A1 spare_2_3_tie_lo
disconnect spare_2_3_aoi_1 A1
disconnect spare_2_3_aoi_1 A2
disconnect spare_2_3_aoi_1 B1
disconnect spare_2_3_aoi_1 B2
connect spare_2_3_aoi_1 A1 _10665_
connect spare_2_3_aoi_1 A2 eco_fix_answered
connect spare_2_3_aoi_1 B1 _15773_
connect spare_2_3_aoi_1 B2 _15773_
connect spare_2_3_aoi_1 Y eco_fix_capture_n
disconnect spare_2_3_inv_1 A
connect spare_2_3_inv_1 A eco_fix_capture_n
connect spare_2_3_inv_1 Y eco_fix_capture
disconnect _45743_ A
disconnect _70907_ A1
disconnect _70907_ A2
disconnect rebuffer1841 A
connect _45743_ A eco_fix_capture
connect _70907_ A1 eco_fix_capture
connect _70907_ A2 eco_fix_capture
connect rebuffer1841 A eco_fix_capture

# pclk answers with the request it sees while the core is not ready
disconnect spare_3_3_nand_0 A
disconnect spare_3_3_nand_0 B
connect spare_3_3_nand_0 A _10135_
connect spare_3_3_nand_0 B _10135_
connect spare_3_3_nand_0 Y eco_fix_ready
disconnect spare_3_3_aoi_0 A1
disconnect spare_3_3_aoi_0 A2
disconnect spare_3_3_aoi_0 B1
disconnect spare_3_3_aoi_0 B2
connect spare_3_3_aoi_0 A1 eco_fix_ready
connect spare_3_3_aoi_0 A2 _10681_
connect spare_3_3_aoi_0 B1 _10135_
connect spare_3_3_aoi_0 B2 _10122_
connect spare_3_3_aoi_0 Y eco_fix_answer
disconnect spare_3_3_inv_0 A
connect spare_3_3_inv_0 A eco_fix_answer
connect spare_3_3_inv_0 Y eco_fix_answer_n
disconnect spare_3_3_nor_0 A
disconnect spare_3_3_nor_0 B
connect spare_3_3_nor_0 A net3735
connect spare_3_3_nor_0 B eco_fix_answer_n
connect spare_3_3_nor_0 Y eco_fix_answer_d
disconnect u_apb.core_reset_seen$_DFF_P_ D
connect u_apb.core_reset_seen$_DFF_P_ D eco_fix_answer_d

# Load the values being sent on a launch or an answer; cfg_dirty, which reads the inverted
# load, clears on either, and cfg_request keeps the launch alone
disconnect spare_3_3_xor_0 A
disconnect spare_3_3_xor_0 B
connect spare_3_3_xor_0 A _10122_
connect spare_3_3_xor_0 B _10681_
connect spare_3_3_xor_0 Y eco_fix_differ
disconnect spare_3_3_aoi_1 A1
disconnect spare_3_3_aoi_1 A2
disconnect spare_3_3_aoi_1 B1
disconnect spare_3_3_aoi_1 B2
connect spare_3_3_aoi_1 A1 _10135_
connect spare_3_3_aoi_1 A2 eco_fix_differ
connect spare_3_3_aoi_1 B1 _15847_
connect spare_3_3_aoi_1 B2 _15847_
connect spare_3_3_aoi_1 Y eco_fix_load_n
disconnect spare_3_3_inv_1 A
connect spare_3_3_inv_1 A eco_fix_load_n
connect spare_3_3_inv_1 Y eco_fix_load
disconnect _45816_ A
disconnect _45818_ B1
disconnect _45820_ B1
disconnect _45822_ B1
disconnect _45824_ B1
disconnect _70905_ A1
connect _45816_ A eco_fix_load
connect _45818_ B1 eco_fix_load
connect _45820_ B1 eco_fix_load
connect _45822_ B1 eco_fix_load
connect _45824_ B1 eco_fix_load
connect _70905_ A1 eco_fix_load

# Launch only for a write or a pclk reset
disconnect _45812_ A
connect _45812_ A spare_3_3_tie_hi
