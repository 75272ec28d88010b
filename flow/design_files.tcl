package require json

set level [lindex $argv 0]
set design designs/$level.json
set files {}
if {[file exists $design]} {
  set handle [open $design]
  set patterns [dict get [json::json2dict [read $handle]] files]
  close $handle
} else {
  set patterns {rtl/*.sv}
}
foreach pattern $patterns {
  set matches [lsort [glob -nocomplain -- $pattern]]
  if {[llength $matches] == 0} {
    puts stderr "$design: no file matches $pattern"
    exit 1
  }
  foreach path $matches {
    if {[lsearch -exact $files $path] < 0} { lappend files $path }
  }
}
puts [join $files " "]
