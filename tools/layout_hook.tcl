# laypnr's own settings for the stages from the clock tree on
set_opt_config -effort high -area_per_period 20 -close_reachable 1
