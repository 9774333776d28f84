# Every pin of the workload's activity is renamed, as if sign-off's names
# no longer matched the netlist. Ports keep their names.
/^set "::so::activity([^)]*\./s/activity(/activity(lost./
