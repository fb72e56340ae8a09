Random power-up states
======================

The testbench passed from zero-initialized state, but with every register and memory started at
random (the simulator's unique initialization, as the sign-off gate simulation starts), several
seeds gave wrong refined vectors, for example::

    seed 11, small: word 0 (field 0, column 0, row 0): expected 0400bfeb, seen 00aa9eed

Cause: the synchronized reset can start at 0, so asserting ``rst_n`` gives it no falling edge.
Registers behind a root clock gate then saw their reset only on a clock edge, and the gates were
closed in reset because their enables reset to 0. They left reset with random contents.

Fix: every root clock gate is open while its level is in reset (the top's data-path enables
reset to 1, and the engine's gate takes an in-reset term), so each register is reset on an edge
within the four-cycle minimum. In silicon the asynchronous reset needs no clock; the change only
costs a few clock edges of power during reset.

After the fix, the small and bist runs passed for seeds 1, 2, 5, 11, 14, 28, 29, 35, 40 and 41,
and all twelve runs for seed 7, with assertions off. Gate-level runs from random states are
still to come with the sign-off's gate simulation.
