# The ECO's hold repair in sign-off's modes mends the ends under its margin
# alone: without -hold_missed_only, laypnr also pads ends that meet it.
lappend ::mode_hold_repair_args -hold_missed_only
