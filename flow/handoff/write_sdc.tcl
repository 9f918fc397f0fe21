# the project's SDC written out as plain commands, on the routed layout with
# its parasitics at one corner

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(HANDOFF_SPEF)

# A query that matches nothing would leave its constraint out of the written
# file without a trace, so such a query stops the session.
source [file join [file dirname [info script]] queries.tcl]

# port delays count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
if {[llength $::unmatched] > 0} {
  error "[llength $::unmatched] queries of $::env(HANDOFF_SDC) match nothing: [join $::unmatched {; }]"
}
write_sdc $::env(HANDOFF_SDC_OUT)
