# Rehearsal: the D input of u_regfile.g_reg[25].shadow[8] re-driven through two inverters of
# spare_0_1, 1.5 um away. The flop's D has 644 ps of setup and 37 ps of hold slack in the base.

# Take the load and the two inverter inputs off their nets
disconnect u_regfile.g_reg\[25\].shadow\[8\]$_DFF_P_ D
disconnect spare_0_1_inv_0 A
disconnect spare_0_1_inv_1 A

# Chain the inverters between the net and the load
connect spare_0_1_inv_0 A net11152
connect spare_0_1_inv_0 Y eco_rehearsal_0
connect spare_0_1_inv_1 A eco_rehearsal_0
connect spare_0_1_inv_1 Y eco_rehearsal_1
connect u_regfile.g_reg\[25\].shadow\[8\]$_DFF_P_ D eco_rehearsal_1
