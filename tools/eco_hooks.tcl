# Place-and-route settings of the final revision's ECO on the routed lane.

# At the lane's slack, repair prices 1% of the period at about 3% of area and
# stops short of the ECO's setup margin. The correction stage's few late
# paths are worth a little more area.
set_opt_config -area_per_period 20
