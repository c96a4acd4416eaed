# Setup and hold on extracted wires. repair_routed_timing repairs, routes the touched nets again,
# extracts, and takes back a round that ends worse. Its routes write the router's DRC report again.
# Hold buffers go only to ends under the margin. Without -hold_missed_only the repair also padded ends
# that met it, 519 buffers for 2 failing ends on one layout.
repair_routed_timing -setup_margin $SETUP_SLACK_MARGIN -hold_margin $HOLD_SLACK_MARGIN \
    -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $droute_end_iter]
