# Where the failing paths spend their time, by register
report_failing_paths -format tsv -slack_max 0 -file $build_dir/reports/eco_failing_paths.tsv
