package require json

set level [lindex $argv 0]
set variant [lindex $argv 1]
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
    # The release 1.2 base layout is built from the files kept under eco/base, in place of the
    # design's files of the same name.
    if {$variant eq "base" && [file exists eco/base/[file tail $path]]} {
      set path eco/base/[file tail $path]
    }
    if {[lsearch -exact $files $path] < 0} { lappend files $path }
  }
}
puts [join $files " "]
