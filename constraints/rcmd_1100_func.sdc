# Functional mode of rcmd at the 1.1 GHz speed grade, in ps and fF: the grade's core period,
# then the constraints that every grade shares
set ::rcmd_core_period 909
source [file join [file dirname [info script]] rcmd_func.sdc]
unset ::rcmd_core_period
