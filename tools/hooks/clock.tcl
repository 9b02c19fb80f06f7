# laypnr spends skew on timing unless the tree has a bound on it. The bound holds only on the tree builder's own
# estimate, which takes vias as shorts. A 4,172 um branch to ring B's side then read 0.36 ns slower at sign-off's
# extraction than the same depth on ring A's side, and the ring port registers spread over 0.630 ns against 0.6.
# With no branch over 1,000 um the tree stays near its estimate: 0.380 ns on the same placement.
set clock_tree_options {-max_skew 0.25 -distance_between_buffers 1000}
