# laypnr: its extraction stops on shorts and opens unless told to keep the result. A first pass that
# accepts routing markers (ROUTE_VIOLATION_LIMIT above 0) keeps it, so that the layout reaches sign-off.
if {[info exists ::env(ROUTE_VIOLATION_LIMIT)] && $::env(ROUTE_VIOLATION_LIMIT) > 0} {
  lappend ::extract_options -allow_connection_faults
}
