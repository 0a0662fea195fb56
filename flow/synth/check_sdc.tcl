source $::env(PLATFORM_TCL)

# NETLIST
foreach lib $::lib_files(slow) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design lombok_trs

# CONSTRAINTS
# Read as sign-off reads them, with the test pins held.
set ::test_pins_free 0
puts "CHECK reading $::env(SDC)"
read_sdc -echo $::env(SDC)
puts "CHECK read"
check_setup -verbose

# SUMMARY
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
