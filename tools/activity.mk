# POWER ACTIVITY
# The workload runs zero delay with a second top, activity_window, that ends
# the run at the close of the traffic window. The simulator counts activity
# from a time in ticks of the bench's 1 ps precision, so the start is given in
# ns and scaled here.
# Arguments: file list, scope (dotted), SAIF file, start (ns), end (ns), plusargs.
activity_sim = $(SIM) --top hollow_mgb_tb --top activity_window -nospecify -f $(1) \
  --activity $(3) --activity-scope $(2) --activity-from $$(awk -v ns=$(4) 'BEGIN { printf "%d", ns * 1000 }') \
  +activity_end_ns=$(5) $(6)

# The same bench to its end, without activity.
# Arguments: file list, plusargs.
workload_sim = $(SIM) --top hollow_mgb_tb -nospecify -f $(1) $(2)
