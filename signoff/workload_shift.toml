# Scan shift: every scan flop toggling at half rate with the macros disabled, which leaves them their leakage.
[power]
mode = "shift"
workload = "test=shift_power"
