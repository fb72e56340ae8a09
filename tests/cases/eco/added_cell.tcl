# A bad edit for the stage's fault run: a new cell is no metal-only change.
make_instance spare_eco_added sg13g2_inv_1
