read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
source flow/common/pin_access.tcl
open_pin_access $::env(COVERED) $::env(NARROW) {Metal2 0.1}
