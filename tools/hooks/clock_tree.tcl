# The tree builder trades skew for slack unless bounded, and its sink slew
# aim keeps the clock pins under the typical-corner limit.
lappend clock_tree_args -max_skew $::clock_max_skew -max_sink_slew $::clock_sink_slew
