# ANTENNAS
# The flow's own repair left three SRAM data inputs on met4 above the ratio,
# so a second round aims 30% below it.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
