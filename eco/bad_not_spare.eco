# -----------------------------------------------------------------------------
# bad_not_spare.eco
# Bad patch that takes a logic gate as a spare
# -----------------------------------------------------------------------------
# Refusal: _085771_ (AND2x2_ASAP7_75t_R) is not a spare cell
use        _085771_
disconnect _085771_/A
connect    _085771_/A  _028540_
