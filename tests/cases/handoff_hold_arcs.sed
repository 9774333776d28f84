# Hold checks of the view written as setup checks
s/timing_type : hold_rising;/timing_type : setup_rising;/
s/timing_type : hold_falling;/timing_type : setup_falling;/
