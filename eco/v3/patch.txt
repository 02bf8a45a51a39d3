# Register interface version 3 on the routed compact base, on its spare cells alone.
#
# use SPARE PIN=NET ...
#   The spare's named inputs leave their tie net for the named nets, and a named output drives its net.
# move INSTANCE/PIN NET
#   The pin leaves its net for the named one.
# loads INSTANCE/PIN NET
#   Every load of the net on that pin moves to the named net.
# A net written as INSTANCE/PIN is the net on that pin of the base; any other name is a new net.
# start_held is the Q net of spare_19_dwell_control_flop_0, which also feeds the next flop of its chain.

# HELD START
# start_request, which the base holds inverted on _209_/Y
use spare_19_dwell_control_inv_0 A=u_dwell_control._209_/Y Y=u_dwell_control.eco_start_request
# no start is wanted: neither a new request nor a held start that is not cancelled (_221_/Y is no cancel)
use spare_19_dwell_control_and_or A1=spare_19_dwell_control_flop_0/Q A2=u_dwell_control._221_/Y B1=u_dwell_control.eco_start_request Y=u_dwell_control.eco_start_unwanted
# the dwell starts once busy is low (_210_ is nor2 of busy and this term)
move u_dwell_control._210_/B u_dwell_control.eco_start_unwanted
# and the wanted start is held while busy stands (_098_/Y is busy inverted)
use spare_19_dwell_control_nor_0 A=u_dwell_control.eco_start_unwanted B=u_dwell_control._098_/Y Y=u_dwell_control.eco_start_held_next
use spare_19_dwell_control_flop_0 D=u_dwell_control.eco_start_held_next

# REFUSAL
# a start is refused while one is held, not while busy (_218_ sets start_refused)
use spare_19_dwell_control_inv_1 A=spare_19_dwell_control_flop_0/Q Y=u_dwell_control.eco_start_held_n
move u_dwell_control._218_/A1 u_dwell_control.eco_start_held_n

# FILTER LOCK
# busy or a held start: the access error (_216_) and the filter command (_105_)
use spare_19_dwell_control_nor_1 A=u_dwell_control.busy$_DFFE_PN0P_/Q B=spare_19_dwell_control_flop_0/Q Y=u_dwell_control.eco_filter_open
move u_dwell_control._216_/A1 u_dwell_control.eco_filter_open
use spare_19_dwell_control_nand_0 A=u_dwell_control._098_/Y B=u_dwell_control.eco_start_held_n Y=u_dwell_control.eco_filter_locked
move u_dwell_control._105_/A u_dwell_control.eco_filter_locked

# READ DATA
# bit 5 is start_held behind the STATUS select of bits 1 to 4 (_113_/Y), the readback word otherwise
loads u_dwell_control._131_/Y u_dwell_control.eco_rdata5
use spare_19_dwell_control_mux_0 A0=u_dwell_control._131_/Y A1=spare_19_dwell_control_flop_0/Q S=u_dwell_control._113_/Y X=u_dwell_control.eco_rdata5
# bit 8 is set behind the ID select (_120_/Y), for version 3, as bit 9 is in version 2
loads u_dwell_control._134_/Y u_dwell_control.eco_rdata8
use spare_19_dwell_control_or A=u_dwell_control._134_/Y B=u_dwell_control._120_/Y X=u_dwell_control.eco_rdata8
