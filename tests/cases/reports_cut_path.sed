# The slack line of the first path is lost, as in a report cut short
0,/slack (\(MET\|VIOLATED\))/{/slack (\(MET\|VIOLATED\))/d}
