# the tree builder spends skew on timing unless a bound is given
lappend clock_tree_options -max_skew $clock_max_skew
