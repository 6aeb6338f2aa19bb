# Runs a view writer with the Liberty files of each corner read in reverse order

foreach corner $::env(CORNERS) {
  set key "[string toupper $corner]_LIB_FILES"
  set ::env($key) [lreverse $::env($key)]
  puts "reverse_libraries: $corner reads [llength $::env($key)] files, last first"
}
unset corner key

if {[info exists ::env(CONSTRAINTS_OUT)]} {
  source $::env(REPEAT_CONSTRAINTS_WRITER)
} else {
  source $::env(REPEAT_ABSTRACT_WRITER)
}
