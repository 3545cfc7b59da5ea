include $(dir $(DESIGN_CONFIG))config.mk

# CONSTRAINTS
export SDC_FILE = $(PROJECT)/constraints/sukhona_fc_1100_flow.sdc

# POWER GRID
# The grade draws about 11% more current, and most of the drop to the
# walkers' centres lies in the M8 straps that spread it from the bumps. M8
# and M9 are at the deck's widest strap, and M8 at a 6 um pitch, which cut
# the drop of the 1.0 top from 1.452% to 1.178%. The M9 pitch stays at 8 um
# so that both rails' bumps keep their straps.
export PDN_M8_WIDTH = 2.0
export PDN_M8_PITCH = 6.0
export PDN_M9_WIDTH = 2.0
