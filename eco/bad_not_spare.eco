# -----------------------------------------------------------------------------
# bad_not_spare.eco
# Bad patch that takes a logic gate as a spare
# -----------------------------------------------------------------------------
# Refusal: _090682_ (AND2x2_ASAP7_75t_R) is not a spare cell
use        _090682_
disconnect _090682_/A
connect    _090682_/A  _033456_
