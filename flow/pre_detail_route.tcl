# fill before detailed routing
# filler cells placed after routing sat under M1 signal wires and gave shorts
# and spacing markers at sign-off; placed now, the router sees their shapes
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
