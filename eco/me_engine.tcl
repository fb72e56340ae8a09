# CENTER-FIRST TIE RULE
# The decision unit's two strict comparisons become "less or equal" where the later operand is the
# candidate's center position: the center lane against step 0 in pass 1, and the picked row against
# the running minimum when that row is pass 1 with step 1. A comparison a < b enters its a22oi at
# bit 0 as the pair (not a0, b0), whose AND is the only way bit 0 counts. While c is high, the pairs
# (not a0 or c and b0, b0 or c) of the row minimum and (not a0 or b0, c or not a0 and b0) of the
# running minimum AND to (not a0 or b0), which makes it a <= b, and they AND to (not a0 and b0)
# while c is low. Every gate comes from the spare bundle of the decision unit between the two
# comparisons, and the inverters that fed the two gates before serve again.

# Instance names hold brackets and dollar signs, so pins are found by exact name in the database.
proc iterm {pin} {
    set block [ord::get_db_block]
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "no instance for $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "no pin $pin" }
    return $iterm
}

proc rewire {pin name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
    set term [iterm $pin]
    if {[$term getNet] ne "NULL"} { $term disconnect }
    $term connect $net
}

proc net_of {pin} {
    set net [[iterm $pin] getNet]
    if {$net eq "NULL"} { error "$pin is open" }
    $net getName
}

# ROW MINIMUM
# lt(lane 1, lane 0) takes bit 0 at _20054_: A1 = not lane 1, A2 = lane 0. Pass 1 is
# pass_index[0], which the decision takes from line_tag[9][3].
set pass_odd  [net_of {line_tag[9][3]$_DFF_P_/Q}]
set lane0_sad [net_of {g_lane[0].u_lane.sad[0]$_DFFE_PP_/Q}]
set lane1_sad [net_of {g_lane[1].u_lane.sad[0]$_DFFE_PP_/Q}]

# not lane 1, or pass 1 and lane 0: the inverse of an a21oi on the inverter that fed the gate before
set lane1_inv [net_of _20052_/Y]
rewire spare_decision_a21oi_1_0/A1 $pass_odd
rewire spare_decision_a21oi_1_0/A2 $lane0_sad
rewire spare_decision_a21oi_1_0/B1 $lane1_inv
rewire spare_decision_a21oi_1_0/Y eco_row_lt_a_n
rewire spare_decision_inv_1_1/A eco_row_lt_a_n
rewire spare_decision_inv_1_1/Y eco_row_lt_a

# lane 0, or pass 1: a mux selected by its input 1 is an OR
rewire spare_decision_mux2_1_0/A0 $lane0_sad
rewire spare_decision_mux2_1_0/A1 $pass_odd
rewire spare_decision_mux2_1_0/S $pass_odd
rewire spare_decision_mux2_1_0/X eco_row_lt_b

rewire _20054_/A1 eco_row_lt_a
rewire _20054_/A2 eco_row_lt_b

# RUNNING MINIMUM
# lt(row_sad_q, run_sad) takes bit 0 at _19931_: A1 = not row_sad_q, A2 = run_sad. The center
# position is rows_pass[0] with row_step_q[0][0]. The pair (not row_sad_q or run_sad, center or
# not row_sad_q and run_sad) ANDs to the same terms as above, and takes rows_pass[0], whose register
# lies 160 um from the bundle, through two NAND2 gates, at the faster B input of the first.
set rows_pass0 [net_of {u_decision.rows_pass[0]$_DFFE_PP_/Q}]
set step0      [net_of {u_decision.row_step_q[0][0]$_DFFE_PP_/Q}]
set row_sad    [net_of {u_decision.row_sad_q[0][0]$_DFFE_PP_/Q}]
set run_sad    [net_of {u_decision.run_sad[0]$_DFFE_PP_/Q}]
set row_sad_inv [net_of _19929_/Y]

# not row_sad_q, or run_sad: a NAND3 with two inputs on one net is a NAND2
rewire spare_decision_inv_1_0/A $run_sad
rewire spare_decision_inv_1_0/Y eco_run_sad_n
rewire spare_decision_nand3_1_0/A $row_sad
rewire spare_decision_nand3_1_0/B $row_sad
rewire spare_decision_nand3_1_0/C eco_run_sad_n
rewire spare_decision_nand3_1_0/Y eco_pick_lt_a

# the center, or not row_sad_q and run_sad: an o21ai with A1 and A2 on one net is a NAND2
rewire spare_decision_nand2_1_0/B $rows_pass0
rewire spare_decision_nand2_1_0/A $step0
rewire spare_decision_nand2_1_0/Y eco_pick_center_n
rewire spare_decision_o21ai_1_0/A1 $row_sad_inv
rewire spare_decision_o21ai_1_0/A2 $row_sad_inv
rewire spare_decision_o21ai_1_0/B1 $run_sad
rewire spare_decision_o21ai_1_0/Y eco_pick_lt_n
rewire spare_decision_nand2_1_1/A eco_pick_center_n
rewire spare_decision_nand2_1_1/B eco_pick_lt_n
rewire spare_decision_nand2_1_1/Y eco_pick_lt_b

# The gate's B pair is its faster one, so the late pair of bit 0 takes it and bit 1 moves to A.
set bit1_a [net_of _19931_/B2]
set bit1_b [net_of _19931_/B1]
rewire _19931_/A1 $bit1_a
rewire _19931_/A2 $bit1_b
rewire _19931_/B1 eco_pick_lt_a
rewire _19931_/B2 eco_pick_lt_b
