# re_match, functional mode
set ::re_mode func
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir re_match.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir re_match.sdc]
