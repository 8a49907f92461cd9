# release 1.4, the base: version 2 laid out again on the 64-row outline with spare cells for metal-only fixes
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# spare cells
# one group a tile of a 16 x 5 grid over the logic band, fixed after global placement and before scan
# stitching; the flip-flops of the four tiles with the most pclk registers are clocked from pclk
export SPARE_GRID = 16 5
export SPARE_GROUP = INVx2_ASAP7_75t_R:2 BUFx4_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 \
  AND2x2_ASAP7_75t_R:1 OR2x2_ASAP7_75t_R:1 AOI22x1_ASAP7_75t_R:2 OAI22x1_ASAP7_75t_R:1 XOR2x1_ASAP7_75t_R:1 \
  SDFHx1_ASAP7_75t_R:1 TIELOx1_ASAP7_75t_R:1 TIEHIx1_ASAP7_75t_R:1
export SPARE_PCLK_GROUPS = 4
# longest wire from a cell to the nearest spare of each kind, in the band and above it
export SPARE_REACH_UM = 28.5
export SPARE_REACH_OUTSIDE_UM = 105
