# STATUS.done and ID version 2 on the routed release 1.1 top.
#
# cell NAME MASTER PIN=NET ... near=INSTANCE
#   A net written as INSTANCE/PIN is the net on that pin of the released top; any other name is a new net.
#   The new cell goes beside the named instance, which drives one of its inputs.
# move INSTANCE/PIN NET
#   The pin leaves its net for the named one.
# The new flop's clock, scan enable and scan data are picked by place in the ECO script.

# DONE REGISTER
# clear: the STATUS write strobe of bits 1 to 3 with write data bit 4
cell u_dwell_control.eco_done_clear sg13g2_nand2_1 A=u_dwell_control._147_/Y B=u_register_port.access_wdata\[4\]$_DFFE_PP_/Q Y=u_dwell_control.done_clear_n near=u_dwell_control._147_
# set: busy falls, which is busy with its next state low
cell u_dwell_control.eco_dwell_end sg13g2_nor2b_1 A=u_dwell_control._206_/A2 B_N=u_dwell_control.busy$_DFFE_PN0P_/Q Y=u_dwell_control.dwell_end near=u_dwell_control._205_
cell u_dwell_control.eco_done_next sg13g2_a21o_1 A1=u_dwell_control.done_clear_n A2=u_dwell_control.done B1=u_dwell_control.dwell_end X=u_dwell_control.done_next near=u_dwell_control._147_
cell u_dwell_control.done$_DFF_PN0_ sg13g2_sdfrbpq_1 D=u_dwell_control.done_next Q=u_dwell_control.done RESET_B=u_dwell_control.overrun$_DFF_PN0_/RESET_B near=u_dwell_control.overrun$_DFF_PN0_

# READ DATA
# bit 4 adds done behind the STATUS select, which also selects bits 1 to 3
cell u_dwell_control.eco_rdata4 sg13g2_a21o_1 A1=u_dwell_control.done A2=u_dwell_control._110_/Y B1=u_dwell_control._125_/X X=u_dwell_control.access_rdata4 near=u_dwell_control._125_
# bit 8 loses the ID term; the readback term and the ID select never meet, since one needs waiting and the other not
cell u_dwell_control.eco_rdata8 sg13g2_nor2b_1 A=u_dwell_control._130_/B1 B_N=u_dwell_control._130_/X Y=u_dwell_control.access_rdata8 near=u_dwell_control._130_
# bit 9 gains it
cell u_dwell_control.eco_rdata9 sg13g2_or2_1 A=u_dwell_control._131_/X B=u_dwell_control._130_/B1 X=u_dwell_control.access_rdata9 near=u_dwell_control._131_
move u_register_port._0364_/A2 u_dwell_control.access_rdata4
move u_register_port._0374_/A2 u_dwell_control.access_rdata8
move u_register_port._0376_/A2 u_dwell_control.access_rdata9
