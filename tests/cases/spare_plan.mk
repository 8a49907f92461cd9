# the base's spare group on a coarser grid, so that the cases stay small; the reach bound grows with the tiles,
# since a group at a tile's centre is up to 56.2 um from the tile's corners
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../../flow/config.mk

export SPARE_GRID = 4 2
export SPARE_GROUP = INVx2_ASAP7_75t_R:2 BUFx4_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 \
  AND2x2_ASAP7_75t_R:1 OR2x2_ASAP7_75t_R:1 AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 XOR2x1_ASAP7_75t_R:1 \
  SDFHx1_ASAP7_75t_R:1 TIELOx1_ASAP7_75t_R:1 TIEHIx1_ASAP7_75t_R:1
export SPARE_PCLK_GROUPS = 1
export SPARE_REACH_UM = 60
