# Placement timing repair

# Bar the cells that synthesis barred. The detailed placement step, which runs this hook, sets no list of
# its own, and repair would otherwise size into the xp inverters and the HB buffers.
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup before legalizing, 50 ps past the clock. The buses that cross the block need repeaters sized
# for delay, which the flow's placement stage would leave to the clock tree stage, and they lose some 100 ps
# from the placement's estimate to global route.
estimate_parasitics -placement
repair_timing -setup -setup_margin 50 -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp

# Legalize and repair again, since legalizing the repeaters moves some of them by tens of um.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 50 -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp
