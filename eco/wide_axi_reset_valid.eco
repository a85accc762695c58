# -----------------------------------------------------------------------------
# wide_axi_reset_valid.eco
# Response valids held low by cfg_rst_n, wide derivative
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Write response valid
# -----------------------------------------------------------------------------
# _080878_ inverts the QN of the bvalid register onto net7350, which feeds
# only the port buffer output7350. The AND2 of cluster b5_3, 14 um south of
# the port buffers, takes that net and the buffered cfg_rst_n (net6706) and
# drives the port buffer in its place. The cfg_rst_n pin and its buffer
# input6706 stand 74 um west of the cluster in this outline, so net6706 gains
# about 90 um of wire, well inside the maximum delay set on the pin.
use        spare_b5_3_and2_0
net        eco_bvalid
disconnect spare_b5_3_and2_0/A
connect    spare_b5_3_and2_0/A    net7350
disconnect spare_b5_3_and2_0/B
connect    spare_b5_3_and2_0/B    net6706
connect    spare_b5_3_and2_0/Y    eco_bvalid
disconnect output7350/A
connect    output7350/A           eco_bvalid

# -----------------------------------------------------------------------------
# Read response valid
# -----------------------------------------------------------------------------
# The cluster has one AND2, so the read valid takes its NAND2 and an inverter.
use        spare_b5_3_nand2_0
use        spare_b5_3_inv_0
net        eco_rvalid_n
net        eco_rvalid
disconnect spare_b5_3_nand2_0/A
connect    spare_b5_3_nand2_0/A   net7385
disconnect spare_b5_3_nand2_0/B
connect    spare_b5_3_nand2_0/B   net6706
connect    spare_b5_3_nand2_0/Y   eco_rvalid_n
disconnect spare_b5_3_inv_0/A
connect    spare_b5_3_inv_0/A     eco_rvalid_n
connect    spare_b5_3_inv_0/Y     eco_rvalid
disconnect output7385/A
connect    output7385/A           eco_rvalid
