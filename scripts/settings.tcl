# Settings of a measurement script

# Stop with the script's label
proc fail {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

# A setting from the environment, or its default
# A setting without a default must be given.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# An input file that must exist
proc readable {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}
