# The tree builder spends skew on data paths unless a limit bounds it.
lappend tree_options -max_skew $clock_skew_limit
