# laypnr: each failing register or port with where its time goes (logic, wire or skew).
report_failing_paths -format tsv -slack_max 0 -file $::build_dir/reports/$::stage.failing.tsv
