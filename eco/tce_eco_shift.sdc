# The pin move leaves scan shift as it was, at 40% of the period on every port.
source [file join [file dirname [info script]] .. constraints tce_shift.sdc]
