# -----------------------------------------------------------------------------
# bad_used_gate.eco
# Bad patch that takes a gate the rehearsal used
# -----------------------------------------------------------------------------
# Runs on the rehearsal's ECO database, where the inverter's dont_touch is clear.
# Refusal: spare spare_b4_5_inv_0 is already in use: its dont_touch is clear
use        spare_b4_5_inv_0
disconnect spare_b4_5_inv_0/A
connect    spare_b4_5_inv_0/A  _023643_
