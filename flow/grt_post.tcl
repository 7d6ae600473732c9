# ============================================================================
# grt_post.tcl : global-route parasitics for the clock report
# ============================================================================

# The tree is judged at global route, before detailed routing: the clock
# report reads this file beside the database (scripts/clock_report.sh
# --odb .../5_1_grt.odb). On the tree of run clean_2 these parasitics put
# the late groups where sign-off's extraction did, which the placement
# estimate did not (runs/tree_1.rst).
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
