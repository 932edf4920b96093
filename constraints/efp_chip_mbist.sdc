# Memory BIST runs on the functional clocks with test mode off, so it takes the functional constraints.
source [file join [file dirname [info script]] efp_chip_func.sdc]
