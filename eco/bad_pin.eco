# -----------------------------------------------------------------------------
# bad_pin.eco
# Bad patch that names a pin the cell lacks
# -----------------------------------------------------------------------------
# Refusal: spare_b4_1_nand2_0 (NAND2x1_ASAP7_75t_R) has no pin C
use        spare_b4_1_nand2_0
disconnect spare_b4_1_nand2_0/A
connect    spare_b4_1_nand2_0/A  _023643_
disconnect spare_b4_1_nand2_0/C
