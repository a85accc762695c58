# -----------------------------------------------------------------------------
# rehearsal.eco
# Function-neutral rehearsal patch on the release layout
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Register clone on a spare flop
# -----------------------------------------------------------------------------
# Register file bit value[1] of entry 5, context 1, drives seven pins of
# four OA332 gates and the next scan input. Its D pin has 291 ps of setup
# and 68 ps of hold slack, its QN pin 439 and 59, and spare_b4_1_sdfh_0
# stands 3 um west of it. The clone shares the D net and the clock leaf, and
# takes the four pins of _100455_ and _110896_, about 32 um north. The scan
# input and the other gates stay on the original. The clone's SE and SI stay
# on the cluster's tie net, so it captures D in both modes and sits on no
# scan chain.
use        spare_b4_1_sdfh_0
net        eco_clone_qn
disconnect spare_b4_1_sdfh_0/D
connect    spare_b4_1_sdfh_0/D    _052360_
disconnect spare_b4_1_sdfh_0/CLK
connect    spare_b4_1_sdfh_0/CLK  clknet_leaf_3__019350_
connect    spare_b4_1_sdfh_0/QN   eco_clone_qn
disconnect _100455_/A2
connect    _100455_/A2            eco_clone_qn
disconnect _100455_/A3
connect    _100455_/A3            eco_clone_qn
disconnect _110896_/A2
connect    _110896_/A2            eco_clone_qn
disconnect _110896_/A3
connect    _110896_/A3            eco_clone_qn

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
