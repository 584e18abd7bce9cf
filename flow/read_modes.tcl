# reads the placed database with the constraints of both modes, as the stages from the clock tree on
# read them, so that the CI flow's log also holds what the timing tool says of the shift mode's file
source [file dirname [info script]]/backend_settings.tcl
read_scenes 5_place
dict for {mode sdc} $modes { puts "read_modes: $mode mode from $sdc" }
