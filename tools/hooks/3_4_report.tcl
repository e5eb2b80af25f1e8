# Worst late path of each register, with its logic levels and wire share
report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $build/reports/3_4_failing.tsv

# The report ends on the checks of the layout alone; slack is read from the report, not judged here.
check_run {placement power_grid clocked timed}
