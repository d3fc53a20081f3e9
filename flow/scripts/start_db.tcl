# the committed release 1.4 layout read into a database, the start that
# sign-off's frozen section compares the final layout with; given as the
# DEF, which is byte-equal to an unchanged rebuild, sign-off takes it for
# the final layout itself
source [file join [file dirname [info script]] read_layout.tcl]
write_db $::env(ODB)
