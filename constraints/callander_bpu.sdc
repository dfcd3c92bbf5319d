set sdc_dir [file dirname [info script]]

# periods and budgets, in ps
# the 800 MHz revisions: fetch at 810 ps of the 1,250 ps period, redirect and update at their base budgets
set core_func_period 1250
set fetch_budget 810
set redirect_budget 560
set update_budget 500

source $sdc_dir/block.sdc
