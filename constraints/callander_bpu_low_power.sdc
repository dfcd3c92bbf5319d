set sdc_dir [file dirname [info script]]

# periods and budgets, in ps
# the low-power revision: the compact derivative's clock and budgets, update on the east edge
set core_func_period 1250
set fetch_budget 810
set redirect_budget 685
set update_budget 625

source $sdc_dir/block.sdc
