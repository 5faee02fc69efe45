# Options of the router's own tree builder

# The builder spends skew on data paths unless it is bounded. Sign-off holds the registers on port
# paths to 30 ps of the mean clock arrival, so we bound all skew, routing reserve included, at 25 ps.
lappend clock_tree_options -max_skew 25
