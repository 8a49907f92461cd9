# the 32-row derivative: the layout settings of the 64-row block, on an outline and SRAM row of its own
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# floorplan
# derived once from the derivative's first synthesis at 54% starting utilisation and fixed since
export DIE_AREA = 0 0 224.586 149.040
export CORE_AREA = 2.160 2.160 222.426 146.880

# macro placement
# two facing pairs: the state banks west, above the detector lanes, and the two histogram sets east, above
# the merge and update logic that they share
export SRAM_PAIRS = u_state_bank0:u_state_bank1 u_hist_set0_lo:u_hist_set1_lo
# the corners beside the row are left to repair buffers, and the logic goes below the row at the higher
# density that the band then needs
export SRAM_CORNERS_BLOCKED = 1

# global placement
export PLACE_DENSITY = 0.60
