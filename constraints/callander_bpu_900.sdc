set sdc_dir [file dirname [info script]]

# periods and budgets, in ps
# The 900 MHz grade keeps fetch at 65% of its period. The redirect and update budgets are set by the core's
# wires and stay the ECO revision's absolute times.
set core_func_period 1111
set fetch_budget [expr {0.65 * $core_func_period}]
set redirect_budget 685
set update_budget 625

source $sdc_dir/block.sdc
