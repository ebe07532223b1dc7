# Sourced at the end of flow/place.tcl when PLACE_HOOK names it; the
# router's own reports of late paths by cause and of congestion.
report_failing_paths -format tsv -max_count 200 -file $out/failing_paths.tsv
check_routability -report_file $out/congestion.rpt > $out/routability.txt
