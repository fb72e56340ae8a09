# Example edit, not a fix. The configuration decoder's bypass register drives a spare inverter, and
# the register and the inverter drive a spare NOR whose output stays open, so no function changes.
set bypass [get_nets -of_objects [get_pins {u_cfg_decoder.bypass$_DFFE_PP0P_/Q}]]

disconnect_pin spare_cfg_tielo_0_net spare_cfg_inv_1_0/A
connect_pin $bypass spare_cfg_inv_1_0/A

make_net spare_eco_example
connect_pin spare_eco_example spare_cfg_inv_1_0/Y
disconnect_pin spare_cfg_tielo_1_net spare_cfg_nor2_1_0/A
connect_pin spare_eco_example spare_cfg_nor2_1_0/A
disconnect_pin spare_cfg_tielo_1_net spare_cfg_nor2_1_0/B
connect_pin $bypass spare_cfg_nor2_1_0/B
