foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_DB)

# a name that matches nothing is an error
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]

# no endpoint, register or port left untimed
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
  -generated_clocks
append messages [utl::teeStringEnd]

if {[regexp -nocase {warning|error} $messages]} {
  puts "constraints [file tail $::env(CHECK_SDC)]: fail"
  exit 1
}
puts "constraints [file tail $::env(CHECK_SDC)]: pass"
