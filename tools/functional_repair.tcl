# laypnr settings ahead of the functional round's timing repair

# The patch's long nets need buffers, and the round pays in changed cells, so period is worth much area.
set_opt_config -area_per_period 100
