# ANTENNAS
# Sign-off's antenna check adds up the ratios of all layers below, where the
# router's check read a net into an SRAM address pin 4% lower. Nets are
# therefore repaired down to 80% of the kit's ratios on the global routes.
repair_antennas -ratio_margin 20
check_placement
global_connect
