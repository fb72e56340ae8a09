# Example edit, not a fix. The decision unit's res_valid register drives a spare inverter, and the
# register and the inverter drive a spare NAND whose output stays open, so no function changes and
# the edited netlist still proves equal to the RTL.
set valid [get_nets -of_objects [get_pins {u_decision.res_valid$_DFFE_PN0P_/Q}]]

disconnect_pin spare_decision_tielo_0_net spare_decision_inv_1_0/A
connect_pin $valid spare_decision_inv_1_0/A

make_net spare_eco_example
connect_pin spare_eco_example spare_decision_inv_1_0/Y
disconnect_pin spare_decision_tielo_0_net spare_decision_nand2_1_0/A
connect_pin spare_eco_example spare_decision_nand2_1_0/A
disconnect_pin spare_decision_tielo_0_net spare_decision_nand2_1_0/B
connect_pin $valid spare_decision_nand2_1_0/B
