# names of the hold buffers in a saved layout database
foreach name {DATABASE NAMES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "hold_buffer_names: FAIL, $name is not set"
    exit 2
  }
}
if { ![file readable $::env(DATABASE)] } {
  puts "hold_buffer_names: FAIL, cannot read $::env(DATABASE)"
  exit 2
}
read_db $::env(DATABASE)

set output [open $::env(NAMES) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    puts $output [$inst getName]
    incr count
  }
}
close $output
puts "hold_buffer_names: $count hold buffers in $::env(DATABASE)"
