set clock_period 909

# scan_en stays free here, so that placement and repair treat the shift paths
# and the scan_en tree at the functional clock.
source constraints/walker_1100.sdc
