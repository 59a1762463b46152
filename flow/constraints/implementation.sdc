source [file join [file dirname [info script]] func.sdc]

# test control
# scan_en is left free in implementation, so that repair also sees the hold of every shift path between
# neighbouring scan flops. Its own timing is judged in the shift mode at the shift period.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
