# Read a written SDC back

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Mark the read, so that only its own messages are judged
puts "checking $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "checked $::env(SDC_FILE)"
report_clock_properties
