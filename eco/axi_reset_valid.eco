# -----------------------------------------------------------------------------
# axi_reset_valid.eco
# Response valids held low by cfg_rst_n, release layout
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Write response valid
# -----------------------------------------------------------------------------
# _080878_ inverts the QN of the bvalid register onto net6943, which feeds
# only the port buffer output6943. The AND2 of cluster b3_5, 21 um south of
# the port buffers, takes that net and the buffered cfg_rst_n (net6299) and
# drives the port buffer in its place.
use        spare_b3_5_and2_0
net        eco_bvalid
disconnect spare_b3_5_and2_0/A
connect    spare_b3_5_and2_0/A    net6943
disconnect spare_b3_5_and2_0/B
connect    spare_b3_5_and2_0/B    net6299
connect    spare_b3_5_and2_0/Y    eco_bvalid
disconnect output6943/A
connect    output6943/A           eco_bvalid

# -----------------------------------------------------------------------------
# Read response valid
# -----------------------------------------------------------------------------
# The cluster has one AND2, so the read valid takes its NAND2 and an inverter.
use        spare_b3_5_nand2_0
use        spare_b3_5_inv_0
net        eco_rvalid_n
net        eco_rvalid
disconnect spare_b3_5_nand2_0/A
connect    spare_b3_5_nand2_0/A   net6978
disconnect spare_b3_5_nand2_0/B
connect    spare_b3_5_nand2_0/B   net6299
connect    spare_b3_5_nand2_0/Y   eco_rvalid_n
disconnect spare_b3_5_inv_0/A
connect    spare_b3_5_inv_0/A     eco_rvalid_n
connect    spare_b3_5_inv_0/Y     eco_rvalid
disconnect output6978/A
connect    output6978/A           eco_rvalid
