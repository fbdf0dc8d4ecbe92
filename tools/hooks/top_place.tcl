# laypnr settings for the top's placement repairs (sourced by flow/top/place.tcl)

# Price of speed in area
# At the default price (1.2% of area for 1% of period) the setup repair of run top-26 stopped at
# -72 ps with RSZ-9933, "Room was not short (70250 um^2 free, 1763.5 % of the cells)": the strip's
# broadcasts and merge chains kept BUFx2 repeaters at about 90 ps a stage. The strip has room, and
# the tool's help gives 10 to 30 where cell area does not count.
set_opt_config -area_per_period 20

# Close the ends within reach once the worst cannot meet (RSZ-9945 in the same run: 691 ends missed)
set_opt_config -close_reachable 1
