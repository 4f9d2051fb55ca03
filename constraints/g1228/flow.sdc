# The layout flow's constraints for speed grade G1228: the grade's clock
# figures, then the flow's constraints, which every grade shares.
source constraints/g1228/periods.sdc
source constraints/flow.sdc
