# Speed grade G1228: the release flow with the changes below, each derived in
# the grade's run record (runs/g1228.rst).

# clock tree: scan_clk reaches both controllers through a chain of its own,
# and the macros hang one stage above the registers' median depth
export SCAN_CLOCK_CHAIN = 5
export MACRO_CLOCK_EARLY = 1

# repair: setup to 15 ps, since the flow's estimate and sign-off differ by
# several ps either way on single paths
export SETUP_SLACK_MARGIN = 15
