# Clock figures of the 1.125 GHz grade in ps: the periods of clk_dp and
# clk_obs and their setup uncertainties (Requirements, Clocks). A speed grade
# sets its own in constraints/GRADE/periods.sdc before it sources a mode's
# constraints, and these stand only where no grade has set them. Every
# period-dependent constraint reads these variables.
if {![info exists clk_dp_period]} {
    set clk_dp_period 888.889
    set clk_obs_period 1777.778
    set clk_dp_setup_uncertainty 27
    set clk_obs_setup_uncertainty 53
}
