#!/usr/bin/env tclsh
# Meaning of the checker's exit status

# Exit 0 when the designs were proved equal, 1 when the job ran and ended in a
# difference or without an answer, and 2 when it did not run.
lassign $argv status
switch -- $status {
  0 {
    puts "proved equal"
    exit 0
  }
  1 {
    puts "not equal: the checker found a difference"
    exit 1
  }
  2 {
    puts "not proved: the checker ended without an answer"
    exit 1
  }
  default {
    puts "not run: the checker refused the job or its inputs, or could not run (exit $status)"
    exit 2
  }
}
