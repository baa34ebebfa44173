# Clock tree options of laypnr

# Bound the skew
# laypnr's tree builder spends skew on setup unless -max_skew bounds it.
lappend tree_options -max_skew $clock_max_skew
