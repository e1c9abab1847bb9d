# Routing settings

# Global routing capacity held back on every signal layer
set layer_adjustment 0.25

# Repair margins on global and detailed routes
set setup_margin 0
set hold_margin 10

# Timing report
set report_path_count 10
