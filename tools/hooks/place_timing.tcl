# where each failing register's time goes: logic, wire or skew
report_failing_paths -format tsv -slack_max 0.5 -max_count 200 -file $::env(FLOW_REPORTS)/4_place_failing.tsv
