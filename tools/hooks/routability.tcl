# laypnr: a first detailed routing of a copy of the global routes, for a level whose setup.tcl sets
# routability_estimate to 1. It writes the crowded places to reports/6_groute.routability.rpt and its
# summary (GRT-9042) to reports/6_groute.routability.txt; the database stays as saved.
if {[info exists ::routability_estimate] && $::routability_estimate} {
  tee -file $::build_dir/reports/6_groute.routability.txt \
    [list check_routability -allow_congestion -report_file $::build_dir/reports/6_groute.routability.rpt]
}
