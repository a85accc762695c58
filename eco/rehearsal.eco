# -----------------------------------------------------------------------------
# rehearsal.eco
# Function-neutral rehearsal patch on the release layout
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Register clone on a spare flop
# -----------------------------------------------------------------------------
# Register file bit value[14] of entry 5, context 0, drives seven functional
# pins and the scan input of value[24], the next flop of its chain on the
# same clock leaf. spare_b4_1_sdfh_0 stands 3.9 um west of it. The clone takes
# the same D, clock leaf, scan enable and scan input, so it holds the same
# value in both modes, and it takes the scan input of value[24].
# The functional loads stay on the original on purpose. This register has no
# reset, so a clone powers up apart from it, and a functional load on the
# clone would differ from the RTL in the first cycle.
use        spare_b4_1_sdfh_0
net        eco_clone_qn
disconnect spare_b4_1_sdfh_0/D
connect    spare_b4_1_sdfh_0/D    _050355_
disconnect spare_b4_1_sdfh_0/CLK
connect    spare_b4_1_sdfh_0/CLK  clknet_leaf_4__019338_
disconnect spare_b4_1_sdfh_0/SE
connect    spare_b4_1_sdfh_0/SE   scan_en_leaf_207_net
disconnect spare_b4_1_sdfh_0/SI
connect    spare_b4_1_sdfh_0/SI   _005642_
connect    spare_b4_1_sdfh_0/QN   eco_clone_qn
disconnect u_solve_engine.u_regfile.g_context\[0\].g_entry\[5\].value\[24\]$_DFF_P_/SI
connect    u_solve_engine.u_regfile.g_context\[0\].g_entry\[5\].value\[24\]$_DFF_P_/SI  eco_clone_qn

# -----------------------------------------------------------------------------
# AND2 rebuilt as NAND2 and INV, with a BUF on one branch
# -----------------------------------------------------------------------------
# _085771_ lies in the next-state logic of the abort counter, whose worst
# path through it ends at u_cfg_regs.aborts_count[4]. Its output has 627 ps
# of setup and 71 ps of hold slack, so three spare stages fit, and cluster
# b4_5 lies 2.4 um away. The inverter drives the old output net to
# _085772_, and the buffer takes the OA211 input of _085776_. The old gate
# stays in place with its output cut off and its inputs still connected.
use        spare_b4_5_nand2_0
use        spare_b4_5_inv_0
use        spare_b4_5_buf_0
net        eco_and_n
net        eco_and_branch
disconnect spare_b4_5_nand2_0/A
connect    spare_b4_5_nand2_0/A   _023643_
disconnect spare_b4_5_nand2_0/B
connect    spare_b4_5_nand2_0/B   _028540_
connect    spare_b4_5_nand2_0/Y   eco_and_n
disconnect spare_b4_5_inv_0/A
connect    spare_b4_5_inv_0/A     eco_and_n
disconnect _085771_/Y
connect    spare_b4_5_inv_0/Y     _028542_
disconnect spare_b4_5_buf_0/A
connect    spare_b4_5_buf_0/A     _028542_
connect    spare_b4_5_buf_0/Y     eco_and_branch
disconnect _085776_/A1
connect    _085776_/A1            eco_and_branch
