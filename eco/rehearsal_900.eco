# Rehearsal: the D input of u_regfile.g_reg[15].shadow[46] re-driven through two inverters of
# spare_0_0, 1.2 um away. The flop's D has 883 ps of setup and 36 ps of hold slack in the base.

# Take the load and the two inverter inputs off their nets
disconnect u_regfile.g_reg\[15\].shadow\[46\]$_DFF_P_ D
disconnect spare_0_0_inv_0 A
disconnect spare_0_0_inv_1 A

# Chain the inverters between the net and the load
connect spare_0_0_inv_0 A _25355_
connect spare_0_0_inv_0 Y eco_rehearsal_0
connect spare_0_0_inv_1 A eco_rehearsal_0
connect spare_0_0_inv_1 Y eco_rehearsal_1
connect u_regfile.g_reg\[15\].shadow\[46\]$_DFF_P_ D eco_rehearsal_1
