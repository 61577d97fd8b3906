# Placement reports of laypnr's own

# Failing paths by register, with their share of logic, wire and skew
report_failing_paths -format tsv -max_count 50 -file $reports/3_place_failing.tsv

# Routability of the placed design from a routed copy
check_routability -report_file $reports/3_place_routability.rpt
