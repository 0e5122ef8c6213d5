# FILL
# Plain fill before detailed routing: decap cells break M1.b on this kit.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
