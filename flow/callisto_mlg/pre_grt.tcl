# CLOCK NET RULES
# The tree builder gives its root nets a non-default rule. In r09's first
# global route, the incremental reroute after the repair in post_grt.tcl
# stopped with GRT-0228 (an edge usage of 65534, a count gone below zero), a
# failure that has been seen to go away once the clock nets' non-default
# rules are taken off. They are taken off before the first global route, so
# that every route and reroute counts the same rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 848 "pre_grt: non-default rule taken off $cleared nets"
