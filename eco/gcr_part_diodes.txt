# ============================================================================
# gcr_part_diodes.txt : ECO partition input pins that get an antenna diode
# ============================================================================
#
# Gates that the stricter antenna deck read over 200 inside the ECO
# partition on run 97's ECO top GDS (runs/gcr_part_eco.rst, section 3.12).
# The figure is the deck's cumulative ratio at that gate.

# 241.9 up to Metal4, 55.9 of it on the SRAM's own Metal2
u_line\[1\].u_store/u_macro A_ADDR[6]

# 227.9 up to Metal3, 59.0 of it on the SRAM's own Metal2
u_line\[0\].u_store/u_macro A_ADDR[6]

# 200.2 up to Metal4
fanout5516 A
