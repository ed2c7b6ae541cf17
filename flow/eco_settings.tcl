# release 1.2 ECO on release 1.1's routed database

# a new cell goes into fill within this distance of its place, in um
set eco_fill_reach 40.0
# and the flag's flop, which needs a wider gap, within this distance of its clock leaf's sinks
set eco_flop_reach 100.0
