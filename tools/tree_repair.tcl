# ============================================================================
# tree_repair.tcl : laypnr's tree repair after the clock tree stage's edits
# ============================================================================
# Without timing, rounds are judged by skew alone, so the repair evens out
# the gated branches without spending skew on data paths.
repair_clock_tree -no_timing -max_skew 15
