# FILL
# Decap and filler cells go in with the ECO, ahead of its detailed route, so
# that the router sees their metal. The flow's own fill step after routing
# is left empty. The platform appends cells of every threshold to this list,
# hence the override.
override export FILL_CELLS =

# FINAL REPORT
# The flow's own drop analysis stops on the supply mesh, because the platform
# gives M8 and M9 no resistance. The drop is judged at sign-off instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
