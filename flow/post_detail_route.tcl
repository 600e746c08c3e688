# After detailed routing

# The bond pad straps come first, since extraction stops on a pad net
# without them.
source [file join [file dirname [info script]] bond_straps.tcl]
source [file join [file dirname [info script]] routed_repair.tcl]
