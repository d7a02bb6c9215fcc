# -----------------------------------------------------------------------------
# extra.sdc : a command that stops the constraints with an error
# -----------------------------------------------------------------------------

# A misspelt command, after which a timer that goes on would leave this file's
# later lines unread
set_max_dealy 1.0 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
