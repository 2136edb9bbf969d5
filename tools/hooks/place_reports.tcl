# laypnr: worst late path of each failing register, with the share of logic, wire and skew
report_failing_paths -format tsv -max_count 200 -file $build/place_failing.tsv
