source $::env(LANE_WINDOW_TCL)
lane_window_widen
