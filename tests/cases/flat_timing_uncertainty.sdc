# Functional constraints with 600 ps of setup uncertainty on clk, which no path of the design meets
source [file join [file dirname [info script]] .. .. constraints ambleside_acct.func.sdc]
set_clock_uncertainty -setup 600 [get_clocks clk]
