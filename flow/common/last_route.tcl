# Last global route

# Route every net again after the repairs
# The incremental routes after the repairs give the nets near the congestion only a few rounds, and left
# overflow that a whole route with its congestion rounds clears. Without timing weights the router is free
# to take nets round the channel mouths.
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) -critical_nets_percentage 0 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_last.rpt
