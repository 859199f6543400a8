proc verdict {name ok detail} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc settings_of {config names} {
  set printed [exec make -s --no-print-directory -f $::flow_home/Makefile DESIGN_CONFIG=[file normalize $config] \
    {*}[lmap name $names {string cat print- $name}]]
  set values {}
  foreach line [split $printed "\n"] {
    if {[regexp {^(\w+): (.*)$} $line -> name value]} {
      dict set values $name [string trim $value]
    }
  }
  foreach name $names {
    if {![dict exists $values $name]} {
      error "$config gives no $name"
    }
  }
  return $values
}
