# re_match, scan shift mode
set ::re_mode shift
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir re_match.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir re_match.sdc]
