# LEAF SLEW
# The tree builder aims its leaves at the libraries' pace (37 ps at SS)
# unless told otherwise; a build that sets CLOCK_LEAF_SLEW (ps at SS)
# passes its own aim through the builder's -max_slew.
if {$clock_leaf_slew ne ""} {
  lappend clock_tree_options -max_slew $clock_leaf_slew
}
