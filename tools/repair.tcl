# laypnr settings ahead of timing repair

# The repair otherwise stops early once one end is out of reach, and leaves ends that could still meet.
set_opt_config -close_reachable 1
