# Damages a plan-switch log for make switch-record-negative: switch 7 is lost
/^switch 7 /d
