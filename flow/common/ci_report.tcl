# ----------------------------------------------------------------------------
# ci_report.tcl  Findings and verdict files of the CI checks
# ----------------------------------------------------------------------------

proc ci_begin {name} {
  set ::ci_findings {}
  set ::ci_notes {}
  set ::ci_verdict $::env(REPORTS_DIR)/$name.txt
  file delete -force $::ci_verdict
}

proc ci_finding {message} {
  lappend ::ci_findings $message
  puts "CI FAIL $message"
}

proc ci_note {message} {
  lappend ::ci_notes $message
  puts "CI NOTE $message"
}

proc ci_require {files} {
  foreach file $files {
    if {![file exists $file]} {
      ci_finding "missing flow output $file"
    }
  }
}

# Output of a command as a string, with the error it raised if any.
proc ci_capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "\n$result"
  }
  return $text
}

proc ci_end {} {
  set handle [open $::ci_verdict w]
  foreach message $::ci_notes {
    puts $handle "NOTE $message"
  }
  foreach message $::ci_findings {
    puts $handle "FAIL $message"
  }
  puts $handle [expr {[llength $::ci_findings] ? "FAIL" : "PASS"}]
  close $handle
  puts "CI [expr {[llength $::ci_findings] ? "FAIL" : "PASS"}]: [llength $::ci_findings] findings"
}
