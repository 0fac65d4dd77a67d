# laypnr settings ahead of the timing repair of an ECO round

# The ECO rounds pay in changed cells, not in area, so a percent of period may cost far more area than the
# flow's default allows.
set_opt_config -area_per_period 30
