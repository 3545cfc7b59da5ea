set clock_period 1000

# scan_en stays free here, so that placement and repair treat the shift paths
# and the scan_en tree at the functional clock.
source constraints/walker.sdc
