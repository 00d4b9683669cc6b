# Place-and-route settings of release 1.2's ECO on the routed top.

# At the new logic's slack, repair prices 1% of the period at about 3% of
# area and stopped 44 ps short on the moment's adder. The new cells are a
# small part of the top, so their paths are worth more area.
set_opt_config -area_per_period 20
