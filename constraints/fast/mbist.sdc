# MBIST mode of the speed grade (release 3.0)

# Take the speed grade's functional constraints unchanged. The controllers run on clk at the functional period, and
# mbist_start is held by case analysis in neither mode, so every BIST path is already timed in func and no
# difference has a reason.
source [file join [file dirname [info script]] func.sdc]
