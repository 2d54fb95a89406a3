set_max_fanout 24 [current_design]
