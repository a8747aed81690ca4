# CHECK RESULTS
# One line per item, ok or FAIL, and a count of the failures for the script's exit status.
set failures 0

proc report {ok text} {
  global failures
  if {$ok} {
    puts "ok   $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}
