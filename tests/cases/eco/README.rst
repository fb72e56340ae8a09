Metal-only edits
================

These edits are inputs of the metal-only ECO stage (``make eco-metal-LEVEL EDIT=FILE``). They are
examples and test inputs, not fixes of the design.

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``me_engine_example.tcl``
     - rewires a spare inverter and a spare NAND of the engine's decision unit onto the result
       valid register and leaves the NAND's output open, so the function is unchanged
   * - ``cepheus_me_example.tcl``
     - the same at the top, with a spare inverter and a spare NOR of the configuration decoder on
       its bypass register
   * - ``added_cell.tcl``
     - adds a cell, which the stage must refuse (``make eco-metal-fault``)
