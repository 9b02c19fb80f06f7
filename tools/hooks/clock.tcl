# laypnr spends skew on timing unless the tree has a bound on it. 0.25 ns keeps the ring port registers well
# inside the 0.6 ns by which they may differ.
set clock_tree_options {-max_skew 0.25}
