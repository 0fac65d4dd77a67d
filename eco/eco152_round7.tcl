# eco152 round 7: round 6's generator on round 6, timed with the parasitics that sign-off extracted from it.
# Round 6 met 1.52 GHz with 0.02 ps: the nets of its four changed cells were routed again, and its worst path
# came out 3 ps later than the generator had timed it. This round works on every path under 6 ps.
set margin 6
set round 7
set base_round 6
source [file join [file dirname [info script]] eco152_round6.tcl]
