# Clock tree stage hook

# Even out the trees just built, within the stage's skew limit
repair_clock_tree -max_skew $clock_max_skew
