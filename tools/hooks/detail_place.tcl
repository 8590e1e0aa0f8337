# ============================================================================
# detail_place.tcl : causes of the worst placed paths
# ============================================================================

# The router's own path report tells by register whether logic, wire or
# skew is at fault. It lists the ten worst ends within one period of slack,
# so that a design that meets timing still shows its closest paths.
report_failing_paths -format tsv -slack_max 909 -max_count 10 \
  -file $::env(STAGE_DIR)/reports/placed_path_causes.tsv
