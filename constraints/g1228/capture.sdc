# At-speed capture of speed grade G1228: the grade's clock figures, then
# the constraints of the mode, which every grade shares.
source constraints/g1228/periods.sdc
source constraints/capture.sdc
