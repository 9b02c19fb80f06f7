set constraints [file dirname [info script]]
source $constraints/clocks_shift.tcl

# scan shift, every internal reset taken from its pin and every clock gate open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl

set line_period 40.0
set ring_delay 10.0
set local_delay 10.0
set apb_delay 10.0
set scan_delay 10.0
set scan_shifting 1

source $constraints/ring_phy.sdc
source $constraints/local_stream.sdc
source $constraints/apb.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc
