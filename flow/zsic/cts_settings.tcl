# the top's clock gates drive registers spread over the die, so their branches are balanced by level too
set tree_options {-balance_levels}
