source [file join [file dirname [info script]] settings.tcl]

foreach name {tech_lef cell_lefs macro_lefs liberty_ss site tap_cell tracks_script rc_script} {
  puts "$name [set $name]"
}

foreach name $argv {
  if {[array exists $name]} {
    foreach key [lsort [array names $name]] {
      puts "${name}($key) [set ${name}($key)]"
    }
  } else {
    puts "$name [set $name]"
  }
}

if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  set channel [open $::env(GRADE_SETTINGS)]
  puts "grade settings $::env(GRADE_SETTINGS)"
  puts [read $channel]
  close $channel
}
