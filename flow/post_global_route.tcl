# After global routing

# Give the bank-grant paths the full cycle back
eco_grant_release

# Report the ECO path groups
source [file join [file dirname [info script]] eco_groups.tcl]
