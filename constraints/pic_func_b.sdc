# Stepping B, functional mode

# The next stepping's larger clock-route variation takes 60 ps of hold uncertainty, and the
# reliability review bounds hot-carrier aging by a 1.0 ns transition limit on every net.
set hold_uncertainty 0.06
set max_transition 1.0
source [file join [file dirname [info script]] pic_func.sdc]
