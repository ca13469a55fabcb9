# Paulownia-FBC four-lane flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Four coder lanes: nine SRAMs (eight 64x64 banks and the header SRAM)
export VERILOG_DEFINES = -DFBC_LANES=4

# Floorplan
# Outline from the first four-lane synthesis (doc/specification.rst): a
# core of 188.838 x 117.720 um (1.60:1) at 54.0% with the macros, in a die
# with the same 2.16 um margin. The height is an odd multiple of 1.08 um.
export DIE_AREA = 0 0 193.158 122.040
export CORE_AREA = 2.160 2.160 190.998 119.880

# Spare cells
# One cluster at each point of an 8 by 4 grid (23.6 x 29.4 um pitch): 640
# cells, about 1% of the cells, with every register within 30 um of one
export FBC_SPARE_GRID = 8 4

# ECO: one round of hold repair. Each round's detailed route works over the
# whole routed layout (30 to 50 minutes at four lanes), and later rounds
# only moved endpoints already above 0 ps across the 5 ps margin. Endpoints
# left under the margin are listed in 5_4_eco_hold_left.txt, and sign-off
# judges their hold.
export FBC_ECO_ROUNDS = 1
