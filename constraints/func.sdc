set constraints [file dirname [info script]]
source $constraints/clocks_func.tcl

# functional mode, scan chains and clock-gate test enables off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl

set line_period 8.68
set ring_delay 5.64
set local_delay 3.47
set apb_delay 10.0
set scan_shifting 0

source $constraints/ring_phy.sdc
source $constraints/local_stream.sdc
source $constraints/apb.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc
