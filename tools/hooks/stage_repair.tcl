# Router settings for the partition's repair of the stages between instances (laypnr)

# At its default price of period in area the router's repair stopped with
# the feedthrough stages still short (RSZ-9933, "further steps gained less
# than they cost"). These stages are few and short, so they may cost more.
set_opt_config -area_per_period 30
