Runs
====

One row for each run that was read. Timing is slow corner, func mode,
ideal clocks and wires estimated from placement, with typical-only SRAM
views, so every figure here is an estimate. Nothing is routed yet, so
overflow and DRC counts are not measured. Area is the standard-cell and
macro area that the flow reports at the end of the stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - w-synth-1
     - walker, 8 contexts
     - before 4b9a696
     - synthesis
     - +4 (estimate)
     -
     -
     -
     -
     - 16,519
     - 10,151
   * - w-place-1
     - walker, 8 contexts
     - before 5530bb6
     - detailed placement
     - -97
     - not kept
     - +32
     - not routed
     - not routed
     -
     -
   * - w-place-2
     - walker, 8 contexts
     - 5530bb6
     - detailed placement
     - +99.8
     - 0
     - +32
     - not routed
     - not routed
     -
     - 10,151
   * - t-place-1
     - top, 8 contexts
     - a4799c8
     - detailed placement
     - +18.8
     - 0
     - +21.0
     - not routed
     - not routed
     -
     - 12,091
   * - w-place-3
     - walker, 12 contexts
     - bf86ca6
     - detailed placement
     - +7.3
     - 0
     - +37.3
     - not routed
     - not routed
     - 17,744
     - 12,092
   * - t-place-2
     - top, 12 contexts
     - bf86ca6
     - detailed placement
     - -45.0
     - -154.9
     - +37.9
     - not routed
     - not routed
     - 201,531
     - 15,962
   * - w-place-4
     - walker, 12 contexts
     - 961580e
     - detailed placement
     - +18.8
     - 0
     - +26.9
     - not routed
     - not routed
     - 17,744
     - 12,109
   * - t-place-3
     - top, 12 contexts
     - 961580e
     - detailed placement
     - +31.9
     - 0
     - +30.8
     - not routed
     - not routed
     - 201,531
     - 15,962

The top's cell counts include its six walker instances. Records:

- ``walker_setup_repair.rst``: w-place-1 to w-place-2
- ``contexts_12.rst``: w-synth-1 to w-place-3
- ``walker_port_registers.rst``: t-place-2 to t-place-3
- ``mutants.rst``: the mutant runs and the tests they led to
