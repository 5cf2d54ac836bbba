# CLOCK NET RULES
# The tree builder gives its root nets a non-default rule. In r09's first
# global route, with the rule kept, the incremental reroute after the repair
# in post_grt.tcl stopped with GRT-0228 (an edge usage of 65534, a count gone
# below zero). With the rule taken off before the first global route, the
# same step ran through.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 848 "pre_grt: non-default rule taken off $cleared nets"
