# Arrays are read as synthesis reads them, so that every register of the
# reference carries the name of its flop in the netlist.
foreach library $::env(REFERENCE_LIBRARIES) {
  read_liberty $library
}
read_rtl -arrays registers -top $::env(REFERENCE_TOP) {*}$::env(REFERENCE_RTL)
remove_ports $::env(REFERENCE_REMOVED)
write_reference -findings $::env(REFERENCE_OUT)/findings.txt $::env(REFERENCE_OUT)/ref.v
