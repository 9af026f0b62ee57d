# Layout tool options

# Bound the tree builder's skew, which it would otherwise spend on timing
set clock_tree_options [list -max_skew $clock_max_skew]
