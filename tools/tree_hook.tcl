# The tree builder spends skew on data paths unless it is bounded, which the port registers' skew
# limit (300 ps from the mean) cannot take.
set tree_options {-max_skew 0.15}
