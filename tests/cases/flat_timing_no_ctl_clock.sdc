# Functional constraints with ctl_clk left out, so that the control domain's registers have no clock
source [file join [file dirname [info script]] .. .. constraints ambleside_acct.func.sdc]
delete_clock [get_clocks ctl_clk]
