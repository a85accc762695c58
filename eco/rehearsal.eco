# -----------------------------------------------------------------------------
# rehearsal.eco
# Function-neutral rehearsal patch on the release layout
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Register clone on a spare flop
# -----------------------------------------------------------------------------
# Register file bit value[1] of entry 5, context 1, drives seven functional
# pins and the scan input of value[10], the next flop of its chain on the
# same clock leaf. spare_b4_1_sdfh_0 stands 3 um west of it. The clone takes
# the same D, clock leaf, scan enable and scan input, so it holds the same
# value in both modes, and it takes the scan input of value[10].
# The functional loads stay on the original on purpose. This register has no
# reset, so a clone powers up apart from it, and a functional load on the
# clone would differ from the RTL in the first cycle.
use        spare_b4_1_sdfh_0
net        eco_clone_qn
disconnect spare_b4_1_sdfh_0/D
connect    spare_b4_1_sdfh_0/D    _052360_
disconnect spare_b4_1_sdfh_0/CLK
connect    spare_b4_1_sdfh_0/CLK  clknet_leaf_3__019350_
disconnect spare_b4_1_sdfh_0/SE
connect    spare_b4_1_sdfh_0/SE   scan_en_leaf_210_net
disconnect spare_b4_1_sdfh_0/SI
connect    spare_b4_1_sdfh_0/SI   _006194_
connect    spare_b4_1_sdfh_0/QN   eco_clone_qn
disconnect u_solve_engine.u_regfile.g_context\[1\].g_entry\[5\].value\[10\]$_DFF_P_/SI
connect    u_solve_engine.u_regfile.g_context\[1\].g_entry\[5\].value\[10\]$_DFF_P_/SI  eco_clone_qn

# -----------------------------------------------------------------------------
# AND2 rebuilt as NAND2 and INV, with a BUF on one branch
# -----------------------------------------------------------------------------
# _090682_ lies in the next-state logic of the abort counter, whose worst
# path through it ends at u_cfg_regs.aborts_count[4]. Its output has 617 ps
# of setup and 72 ps of hold slack, so three spare stages fit, and cluster
# b4_5 lies under 1 um away. The inverter drives the old output net to
# _090683_, and the buffer takes the OA211 input of _101185_. The old gate
# stays in place with its output cut off and its inputs still connected.
use        spare_b4_5_nand2_0
use        spare_b4_5_inv_0
use        spare_b4_5_buf_0
net        eco_and_n
net        eco_and_branch
disconnect spare_b4_5_nand2_0/A
connect    spare_b4_5_nand2_0/A   _026184_
disconnect spare_b4_5_nand2_0/B
connect    spare_b4_5_nand2_0/B   _033456_
connect    spare_b4_5_nand2_0/Y   eco_and_n
disconnect spare_b4_5_inv_0/A
connect    spare_b4_5_inv_0/A     eco_and_n
disconnect _090682_/Y
connect    spare_b4_5_inv_0/Y     _033457_
disconnect spare_b4_5_buf_0/A
connect    spare_b4_5_buf_0/A     _033457_
connect    spare_b4_5_buf_0/Y     eco_and_branch
disconnect _101185_/A1
connect    _101185_/A1            eco_and_branch
