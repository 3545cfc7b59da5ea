Runs
====

One row for each run that was read. Until t-place-3 timing is slow corner,
func mode, ideal clocks and wires estimated from placement. From the clock
tree on, timing is the worst over the modes at SS (setup) and FF (hold), in
the flow's own sessions or, for the sign-off rows, in the sign-off run. All
timing rests on typical-only SRAM views, so every figure here is an
estimate. Area is the standard-cell and macro area that the flow or the
sign-off run reports.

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
   * - w-cts-1
     - walker
     - f7fb7ed
     - clock tree, SRAMs tapped off the tree
     - -48.0
     - not kept
     - -9.0 (SS)
     - not routed
     - not routed
     -
     -
   * - w-cts-4
     - walker
     - f7fb7ed
     - clock tree, SRAM hub tree, 850 ps budgets
     - -3.3
     - -98.4
     - -6.0
     - not routed
     - not routed
     -
     -
   * - w-grt-1
     - walker
     - f7fb7ed
     - global route, 25% reserve
     - -4.9
     - -9.6
     - -11.2
     - 209 tracks
     -
     -
     -
   * - w-grt-2
     - walker
     - f7fb7ed
     - global route, reserve on M2 only
     - -2.4
     - -11.1
     - -10.0
     - 0
     -
     -
     -
   * - w-route-1
     - walker
     - 23e2b91
     - detailed route, abutted rule SRAMs
     -
     -
     -
     - 0
     - 10
     -
     -
   * - w-route-2
     - walker
     - 23e2b91
     - detailed route, stopped (BUFx4 root)
     -
     -
     -
     -
     - 735 at pass 8
     -
     -
   * - w-signoff-1
     - walker
     - 23e2b91
     - whole sign-off, FAIL
     - -1.2
     - -31.3
     - -5.2 (TT)
     - 0
     - 0
     -
     -
   * - w-signoff-2
     - walker
     - after 23e2b91
     - whole sign-off, FAIL (structure, ir, slack)
     - -5.3
     - -115.3
     - -0.1
     - 0
     - 0
     - 17,976
     - 12,091
   * - w-ir-1
     - walker
     - after 23e2b91
     - power, ir and slack, FAIL (ir 1.15%)
     - +1.0
     - 0
     - +8.5
     - 0
     - 0
     -
     -
   * - w-signoff-3
     - walker
     - after 62adaaa
     - whole sign-off, FAIL (hold FF)
     -
     -
     - -1.6
     - 0
     - 0
     -
     -
   * - w-signoff-4
     - walker
     - 8b64d70
     - whole sign-off, PASS
     - +0.3
     - 0
     - +4.9
     - 3 edges on M2
     - 0
     - 17,978
     - 12,091
   * - t-signoff-1
     - top
     - before 84ce037
     - whole sign-off, FAIL (ir 2.16%, 2.37%)
     - +234.4
     - 0
     - +9.7
     - 0
     - 0
     - 202,265
     - 15,851
   * - t-ir-2
     - top
     - 9557b8a
     - power and ir, FAIL (VSS 1.99%)
     -
     -
     -
     - 0
     - 0
     -
     -
   * - t-ir-3
     - top
     - b915b09
     - power and ir, PASS (1.45%)
     -
     -
     -
     - 0
     - 0
     -
     -
   * - t-signoff-2
     - top
     - b915b09
     - whole sign-off, PASS
     - +187.1
     - 0
     - +9.0
     - 0
     - 0
     - 202,267
     - 15,851
   * - s-1
     - both
     - cdedf5e
     - make signoff from a clean checkout, PASS at both levels and every own check
     - walker +0.3, top +187.1
     - 0
     - walker +4.9, top +9.0
     - 0
     - 0
     -
     - 88,397
   * - w-grt-5
     - walker
     - before e8aa94d
     - global route, stopped by the route gate (2 gcells over)
     - not kept
     -
     -
     - 2 gcells on M2
     - not routed
     -
     -
   * - w-grt-6
     - walker
     - before e8aa94d
     - global route, gap 1.92 um, stopped by the route gate
     - +59.5
     - 0
     - +10.0
     - 1 edge on M2
     - not routed
     -
     -
   * - w-grt-7
     - walker
     - before e8aa94d
     - global route, gaps closed to M2 to M4, passed the gate
     - +54.5
     - 0
     - +10.0
     - 0
     - not routed
     -
     -
   * - w-signoff-5
     - walker
     - e8aa94d
     - whole sign-off, FAIL (record only)
     - +49.2
     - 0
     - +12.5
     - 0
     - 0
     - 18,052
     - 12,160
   * - w-signoff-6
     - walker
     - e8aa94d
     - whole sign-off with --record, PASS
     - +49.2
     - 0
     - +12.5
     - 0
     - 0
     - 18,052
     - 12,160
   * - t-cts-3
     - top
     - before e8aa94d
     - clock tree, delay lines added a cell at a time
     - row 1 registers 89 ps late (SS)
     -
     -
     - not routed
     - not routed
     -
     -
   * - t-cts-4
     - top
     - before e8aa94d
     - clock tree, the same lines with their steps printed
     - not kept
     -
     -
     - not routed
     - not routed
     -
     -
   * - t-cts-5
     - top
     - before e8aa94d
     - clock tree, line counts solved for SS and FF
     - +128.9
     - 0
     - +6.3
     - not routed
     - not routed
     -
     -
   * - t-signoff-3
     - top
     - e8aa94d
     - whole sign-off, PASS
     - +146.3
     - 0
     - +10.0
     - 0
     - 0
     - 202,296
     - 15,894
   * - s-2
     - both
     - e8aa94d
     - make signoff from a clean checkout, PASS at both levels, flat timing stopped
     - walker +49.2, top +146.3
     - 0
     - walker +12.5, top +10.0
     - 0
     - 0
     -
     - 88,854
   * - s-3
     - both
     - 487d744
     - make signoff with the release bars from a clean checkout, release 1.0, PASS at both levels and every own check
     - walker +49.2, top +146.3
     - 0
     - walker +12.5, top +10.0
     - 0
     - 0
     -
     - 88,854
   * - e-edit-1
     - top, release 1.1 ECO
     - 456580b
     - edits of an early netlist difference placed in a window around the new cells, repair stopped (DPL-0038, 22 sites short)
     - -227.1 (before repair)
     -
     - +9.8
     - 0
     - 0
     -
     -
   * - e-edit-2
     - top, release 1.1 ECO
     - cfa30b0
     - same edits, window over the decoder and dispatcher registers; sign-off equiv failed on 194 registers and the workload on the final netlist
     - +101.2
     - 0
     - +10.0
     - 0
     - 0
     -
     -
   * - e-signoff-1
     - top, release 1.1 ECO
     - 97f307e
     - whole sign-off of the ECO top, PASS, figures recorded
     - +140.5
     - 0
     - +10.0
     - 0
     - 0
     - 202,304
     - 15,952
   * - s-4
     - all three
     - afcdcb7
     - make signoff with the release bars from a clean checkout, release 1.1, PASS for the walker, the 1.0 top and the 1.1 top and every own check
     - walker +49.2, top +146.3, 1.1 top +140.5
     - 0
     - walker +12.5, tops +10.0
     - 0
     - 0
     -
     - 88,854 and 88,912
   * - w1100-place-1
     - walker_1100
     - 4810656
     - detailed placement at 909 ps, ideal clocks, budgets 560/600 ps
     - +53.7
     - 0
     - -
     - not routed
     - not routed
     -
     - 12,310 after synthesis
   * - w1100-signoff-1
     - walker_1100
     - 4810656 with the design file of 97a04a3
     - sign-off, every check passed but the record (no row yet)
     - +47.5
     - 0
     - +14.2
     - 0
     - 0
     - 33,199
     - 19,023
   * - t1100-final-1
     - sukhona_fc_1100
     - 4810656
     - top flow to GDS on the walker of w1100-signoff-1, 1.0 grid
     - +184.7 (flow)
     - 0
     -
     - 0
     - 0
     -
     -
   * - w1100-grt-2
     - walker_1100
     - e57d61c
     - global route stopped by the route gate, budgets 545/610 ps, density 0.60
     - +11.0
     - 0
     - +10.0
     - 1 edge, 1 track
     - not routed
     -
     -
   * - w1100-signoff-2
     - walker_1100
     - 02e4424
     - sign-off PASS, density 0.56
     - +38.4
     - 0
     - +14.6
     - 0
     - 0
     - 33,199
     - 19,380
   * - t1100-signoff-1
     - sukhona_fc_1100
     - fb0c4df
     - sign-off PASS, M8 2 um at 6 um and M9 2 um, walker of w1100-signoff-2
     - +78.9
     - 0
     - +9.9
     - 0
     - 0
     - 247,968
     - 137,398 (21,118 in the top)
   * - w1100-grt-4
     - walker_1100
     - 988da08
     - global route stopped by the route gate, budgets 620/655 ps, density 0.56
     - +24.4
     - 0
     - +10.0
     - 2 edges, 1 track each
     - not routed
     -
     -
   * - w1100-grt-5
     - walker_1100
     - 988da08 with 100 congestion iterations (not kept)
     - global route stopped by the route gate, the same two edges
     - +24.4
     - 0
     - +10.0
     - 2 edges, 1 track each
     - not routed
     -
     -
   * - w1100-signoff-3
     - walker_1100
     - 474776e
     - sign-off PASS, density 0.52
     - +68.6
     - 0
     - +13.6
     - 0
     - 0
     - 33,199
     - 19,508
   * - t1100-signoff-2
     - sukhona_fc_1100
     - c2ce6b4
     - sign-off PASS on the walker of w1100-signoff-3, every own check of the grade passed
     - +79.7
     - 0
     - +10.1
     - 0
     - 0
     - 247,968
     - 138,016 (20,968 in the top)
   * - s-5
     - all five
     - ef236de
     - make signoff with the release bars from a clean checkout, release 1.2, PASS for the walker, both 1.0 GHz tops, walker_1100 and sukhona_fc_1100 and every own check of both grades
     - walker +49.2, top +146.3, 1.1 top +140.5, walker_1100 +68.6, sukhona_fc_1100 +79.7
     - 0
     - walker +12.5, tops +10.0, walker_1100 +13.6, sukhona_fc_1100 +10.1
     - 0
     - 0
     -
     -
   * - w1300-place-1
     - walker_1100 with spares
     - 97fab5b
     - global and detailed placement, first spare plan, CI checks and equivalence pass
     -
     -
     -
     - not routed
     - not routed
     -
     -
   * - w1300-grt-1
     - walker_1100 with spares
     - 97fab5b
     - global route of the first plan, stopped in detailed routing when the plan changed
     - +35.2 (global route)
     - 0
     - +10.0
     - 0
     - not routed
     -
     -
   * - w1300-signoff-1
     - walker_1100 with spares
     - 97fab5b
     - sign-off FAIL on record alone (cell area 3,013 against 2,877 um2 of release 1.2)
     - +59.7
     - 0
     - +14.0
     - 0
     - 0
     - 33,199
     - 20,803
   * - w1300-signoff-2
     - walker_1100 with spares
     - 97fab5b
     - sign-off PASS, recorded
     - +59.7
     - 0
     - +14.0
     - 0
     - 0
     - 33,199
     - 20,803
   * - r12-rebuild-2
     - walker_1100, sukhona_fc_1100 without spares
     - 97fab5b
     - both levels to GDS with ``SPARES=0``, final DEFs and netlists equal release 1.2's
     -
     -
     -
     -
     -
     -
     -
   * - t1300-signoff-1
     - sukhona_fc_1100 with spares
     - ec8fa2e
     - sign-off FAIL on record alone, map taken from the release 1.2 top's floorplan
     - +97.9
     - 0
     - +9.0
     - 0
     - 0
     - 247,968
     -
   * - t1300-signoff-2
     - sukhona_fc_1100 with spares
     - ec8fa2e
     - sign-off PASS, recorded, map from the final floorplan
     - +44.8
     - 0
     - +9.9
     - 0
     - 0
     - 247,968
     - 147,631 (22,813 in the top)
   * - s-6
     - all five
     - ac4c9f3
     - make signoff with the release bars from a clean checkout, release 1.3, PASS for the walker, both 1.0 GHz tops, walker_1100 and sukhona_fc_1100 with spares and every own check of both grades, release 1.2 rebuilt byte for byte
     - walker +49.2, top +146.3, 1.1 top +140.5, walker_1100 +59.7, sukhona_fc_1100 +44.8
     - 0
     - walker +12.5, tops +10.0, walker_1100 +14.0, sukhona_fc_1100 +9.9
     - 0
     - 0
     -
     -
   * - t1400-route-1
     - sukhona_fc_1100_eco, key mask read
     - 18cc5f0
     - 48 spares wired in, 140 nets routed in the scratch session, 1 gcell edge over by 1 track in the first global routes
     -
     -
     -
     - 0
     - 0 after the third iteration
     - 247,968
     - 147,631 (22,813 in the top)
   * - t1400-signoff-1
     - sukhona_fc_1100_eco
     - 18cc5f0
     - sign-off FAIL: frozen layer M1 (V1 vias), and the bench checks before the bench patch; layout and timing checks PASS
     - +41.2
     - 0
     - +9.9
     - 0
     - 0
     - 247,968
     - 147,631 (22,813 in the top)
   * - t1400-signoff-2
     - sukhona_fc_1100_eco
     - see ``mask_read_1400.rst``
     - sign-off FAIL on frozen layer M1 alone, recorded
     - +41.2
     - 0
     - +9.9
     - 0
     - 0
     - 247,968
     - 147,631 (22,813 in the top)
   * - s-7
     - all six
     - f474e47
     - make signoff with the release bars from a clean checkout, release 1.4: PASS for the walker, both 1.0 GHz tops, walker_1100 and sukhona_fc_1100, FAIL for sukhona_fc_1100_eco on frozen layer M1 alone, every own check of both grades passed, release 1.3 rebuilt equal to s-6
     - walker_1100 +59.7, sukhona_fc_1100 +44.8, sukhona_fc_1100_eco +41.2
     - 0
     - walker_1100 +14.0, sukhona_fc_1100 +9.9, sukhona_fc_1100_eco +9.9
     - 0
     - 0
     -
     -
   * - t1500-signoff-1
     - sukhona_fc_1100_eco
     - 514dc7b, layout of s-7
     - sign-off PASS under the release bars with the change's own nets excepted on M1 (frozen 14 of 14)
     - +41.2
     - 0
     - +9.9
     - 0
     - 0
     - 247,968
     - 147,631 (22,813 in the top)
   * - s-8
     - all six
     - b8da91d
     - make signoff with the release bars from a clean checkout, release 1.4 with the M1 exceptions: PASS for all six levels, every own check of both grades passed, release 1.3 rebuilt equal to s-6, every final DEF equal to s-7's
     - walker_1100 +59.7, sukhona_fc_1100 +44.8, sukhona_fc_1100_eco +41.2
     - 0
     - walker_1100 +14.0, sukhona_fc_1100 +9.9, sukhona_fc_1100_eco +9.9
     - 0
     - 0
     -
     -
   * - t1600-old-1
     - walker_1100, sukhona_fc_1100 with and without spares
     - e0e2a49
     - final, on this machine: release 1.2 (4 files) and 1.3 (6 files) equal to their checksums; make flow-clock fails the top's four items at 1000 ps
     - +125.6 at 1000 ps (top, after the routed ECO)
     - 0
     - +10.2
     - 0
     - 0
     -
     -
   * - t1600-flow-1
     - sukhona_fc_1100
     - d219721
     - final, repaired at 909 ps from the clock tree on; make flow-clock passes
     - +128.9 (after the routed ECO)
     - 0
     - +10.1
     - 0
     - 0
     -
     -
   * - t1600-slack-1
     - sukhona_fc_1100
     - d219721, layout of t1600-flow-1
     - sign-off --only slack,sdc,clocks: PASS
     - +130.7
     - 0
     - +9.7
     -
     -
     -
     -
   * - t1600-mask-1
     - sukhona_fc_1100_eco
     - d219721, layout of t1600-flow-1
     - release 1.4's change on the new base: 48 spares, 140 nets, 136 excepted on M1, 0 routing violations
     - 118.9 left by the budget
     -
     -
     -
     - 0
     -
     -
   * - s-9
     - all six
     - d219721
     - make signoff-1000 with the release bars from a clean checkout, stopped after the walker's SIGNOFF PASS to start s-10 at a later commit
     - walker +49.2
     - 0
     - walker +12.5
     - 0
     - 0
     -
     -
   * - s-10
     - all six
     - b3be4ba
     - make signoff with the release bars from a clean checkout, the grade top repaired at 909 ps from the clock tree on: PASS for five levels, sukhona_fc_1100 FAIL on its record item alone (setup +130.7 against the recorded +44.8), every other own step of both grades passed
     - walker_1100 +59.7, sukhona_fc_1100 +130.7, sukhona_fc_1100_eco +26.9
     - 0
     - walker_1100 +14.0, sukhona_fc_1100 +9.7, sukhona_fc_1100_eco +9.7
     - 0
     - 0
     - 247,968
     - 147,409 (22,591 in the top)
   * - s-11
     - all six
     - 453dd25
     - make signoff with the release bars from a clean checkout, slack figures recorded: PASS for all six levels, every own check of both grades passed, every final DEF and netlist equal to s-10's
     - walker_1100 +59.7, sukhona_fc_1100 +130.7, sukhona_fc_1100_eco +26.9
     - 0
     - walker_1100 +14.0, sukhona_fc_1100 +9.7, sukhona_fc_1100_eco +9.7
     - 0
     - 0
     - 247,968
     - 147,409 (22,591 in the top)

The top's cell counts include its six walker instances. Records:

- ``walker_setup_repair.rst``: w-place-1 to w-place-2
- ``contexts_12.rst``: w-synth-1 to w-place-3
- ``walker_port_registers.rst``: t-place-2 to t-place-3
- ``mutants.rst``: the mutant runs and the tests they led to
- ``grade_1100.rst``: the 1.1 GHz grade, w1100-place-1 to t1100-signoff-2
- ``spares_1100.rst``: spare cells in the grade, w1300-place-1 to
  t1300-signoff-2
- ``coverage.rst``: line and branch coverage at both levels
- ``walker_clock_tree.rst``: w-cts-1 to w-cts-4 and the tree's options
- ``walker_routing.rst``: w-grt-1 to w-signoff-4, with the power grid and
  the ECO stage
- ``top_routing.rst``: the top's tree, routing, t-signoff-1 and the IR runs
- ``signoff_reports.rst``: excerpts of w-signoff-4 and t-signoff-2, and the
  end-to-end run s-1
- ``closure.rst``: w-grt-5 to w-signoff-6, t-cts-3 to t-signoff-3, the
  flat timing stop of run s-2 and its fix
- ``release.rst``: release 1.0 (run s-3), release 1.1 (run s-4), release
  1.2 (run s-5), release 1.3 (run s-6), release 1.4 (runs s-7 and s-8) and
  the grade top at its own clock (runs s-10 and s-11), with their verdicts and
  excerpts
- ``eco_mask.rst``: the release 1.1 key mask ECO, e-edit-1 to e-signoff-1
- ``mask_read_1400.rst``: the release 1.4 key mask read, t1400-route-1 to
  t1400-signoff-2
- ``top_clock_1100.rst``: the 1.1 GHz top repaired at its own clock,
  t1600-old-1 to t1600-mask-1
