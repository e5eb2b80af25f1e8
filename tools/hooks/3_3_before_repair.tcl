# Worst late path of each register before timing repair, with its logic levels and wire share
report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $build/reports/3_3_before_repair.tsv
