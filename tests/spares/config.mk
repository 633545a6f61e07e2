# Spare settings of the spare check tests

export SPARE_PREFIX = spare_
export SPARE_CELLS = INVx2_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:1 \
  SDFHx1_ASAP7_75t_R:1
export SPARE_DISTANCE = 25
