The 1.1 GHz grade
=================

Release 1.2 implements the function of release 1.1 again at 909 ps, as the
levels ``walker_1100`` and ``sukhona_fc_1100``. The walker comes from
``rtl/`` and the top from the patched copy that the 1.1 ECO builds, with
``CONTEXTS`` = 12 and no RTL change. Both start from the floorplans and
settings of the 1.0 grade, and the grade's own settings are in
``flow/walker/grade_1100.mk`` and ``flow/sukhona_fc/grade_1100.mk``. All
timing rests on the SRAMs' typical-only views, so every timing figure here
is an estimate. Tables of paths by class come from
``scripts/timing_triage.py``.

Walker before any change
------------------------

The first grade walker (w1100-place-1) was synthesized at 909 ps with the
1.0 settings and placeholder port budgets of 560 ps in and 600 ps out.
Synthesis met 909 ps by its own estimate with 5 ps to spare (12,310 cells
against 12,109 at 1.0 GHz). Placed timing with ideal clocks at SS, func
mode, classed from the flow's 20 worst paths:

::

  start             end                           kind      paths  worst ps
  reg u_rule_stage  fakeram7_64x256 u_rule_stage  internal      4     +53.7
  reg u_write_port  reg u_rule_stage              internal      7     +78.4
  reg u_node_loop   reg u_node_loop               internal      4     +81.3
  reg u_rule_stage  reg u_rule_stage              internal      5     +92.9

Every class met, so we took the stock clock tree, repair and ECO of the 1.0
grade through to the end before changing anything. The release walker of
1.0 (s-4) read, at 1.0 GHz:

::

  start                end                           kind      paths  worst ps
  reg u_node_loop      reg u_node_loop               internal     10     +97.3
  reg u_rule_stage     reg u_rule_stage              internal     13    +146.7
  reg u_context_store  reg u_rule_stage              internal     15    +160.3
  port req_addr        reg walker                    port         10     +49.2

The node loop at +97.3 ps would have been about +6 ps at 909 ps with the
same cells. Synthesis and repair at 909 ps took it further. The repair
reaches for SLVT only on paths that need it, and the walker's SLVT share
rose from 3.3% to 4.8%.

Walker runs
-----------

- w1100-signoff-1 (commit 4810656, budgets 560 and 600 ps): sign-off passed
  every check but the record, which had no row yet. Setup +47.5 ps at SS,
  hold +14.2 ps at FF, IR drop 0.389%.
- The port budgets were then derived from the spine measured on the
  released layouts (``doc/walker_ports.rst``, 545 ps in, 610 ps out). The
  new netlist (w1100-grt-2) stopped at the route gate:

  ::

    GRT-9010 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    route_gate.tcl: 1 gcells over capacity
    bbox = (146.4900, 103.7400) - (147.0600, 104.3100)

  The edge lies in the rule channel between the SRAMs of banks d0_w1 and
  d2_w1, 5.5 um from the pin edge of d0_w1, on M2, where the 4:1 muxes
  take the macro's outputs. The placer's density was lowered from 0.60 to
  0.56 for the grade, which spreads the channel's cells a little.
- w1100-signoff-2 (commit 02e4424): no edge over capacity in any route of
  the stage, and SIGNOFF PASS. Setup +38.4 ps at SS, hold +14.6 ps at FF,
  IR drop 0.432% against the walker's 0.5%, 19,380 cells, 4.8% SLVT. Its
  worst class was the node loop (node register through the cut computation
  to the returned child pointer):

  ::

    start                end                           kind      paths  worst ps
    reg u_node_loop      reg u_node_loop               internal      9     +38.4
    reg u_rule_stage     reg u_rule_stage              internal     14     +70.3
    reg u_rule_stage     fakeram7_64x256 u_rule_stage  internal    155     +70.4
    reg u_context_store  reg u_rule_stage              internal      7     +86.2

- The spine measured on these layouts with the grade's top (t1100-signoff-1)
  arrived later than on the 1.0 layouts, 609.5 ps at a request pin and a
  need of 650.7 ps after a response pin, so the budgets became 620 and
  655 ps (``doc/walker_ports.rst``). That netlist (w1100-grt-4) again left
  two M2 edges of the same rule channel over by a track at density 0.56.
  More congestion iterations of the global router (100 instead of 30) left
  the same two edges, since the router stopped by itself after 25, so that
  setting was dropped. At density 0.52 the channel's cells spread along
  the channel (884 and 283 cells in its lower and upper halves, against
  1,041 and 53 at 0.56) and the route had no edge over.
- w1100-signoff-3 (commit of this record's table row): SIGNOFF PASS. Setup
  +68.6 ps at SS at the request pins, node loop +77.4 ps, hold +13.6 ps at
  FF, IR drop 0.392%, 19,508 cells, 6.7% SLVT.

::

  walker_1100 func SS setup: 9358 internal paths, worst 200 classed
  start                end                           kind      paths  worst ps
  reg u_node_loop      reg u_node_loop               internal      5     +77.4
  reg u_write_port     fakeram7_64x256 u_rule_stage  internal     74     +85.8
  reg u_rule_stage     reg u_rule_stage              internal     11     +98.5
  reg u_rule_stage     fakeram7_64x256 u_rule_stage  internal    103    +100.4

The node loop came out 39 ps better than at 0.56. The two netlists differ
in their port budgets only, and we did not compare the placements of the
node loop's paths, so the cause of that gain is not known.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz (s-4)
     - w1100-signoff-1
     - w1100-signoff-2
     - w1100-signoff-3
   * - port budgets in / out (ps)
     - 720 / 720
     - 560 / 600
     - 545 / 610
     - 620 / 655
   * - placement density
     - 0.60
     - 0.60
     - 0.56
     - 0.52
   * - setup at SS (ps)
     - +49.2
     - +47.5
     - +38.4
     - +68.6
   * - worst internal class at SS (ps)
     - +97.3
     - not classed
     - +38.4
     - +77.4
   * - hold at FF (ps)
     - +12.5
     - +14.2
     - +14.6
     - +13.6
   * - IR drop
     - 0.367%
     - 0.389%
     - 0.432%
     - 0.392%
   * - SLVT share
     - 3.3%
     - not read
     - 4.8%
     - 6.7%

Top grid
--------

At 1.1 GHz the top's drop of 1.452% (s-4) scales with the power to about
1.61%, over its 1.5% share. We modelled sign-off's static analysis on the
1.0 top's floorplan (9.14 mV against sign-off's 9.15 mV) and set the
resistance of one layer to zero at a time: M8 held 3.9 mV of the drop, M7
1.15 mV and M9 0.64 mV, with the worst points at the walker centres, where
the analysis draws each walker's current. M8 spreads the current from the
bumps to the walkers, so it was widened and made denser.

.. list-table::
   :header-rows: 1

   * - Grid, on the 1.0 top at 1.0 GHz power
     - Worst VDD
     - Worst VSS
   * - 1.0 grid, M8 and M9 1.6 um at 8 um (s-4)
     - 1.452%, 9.15 mV under ``u_walker2``
     - 1.416%, 8.92 mV under ``u_walker0``
   * - M8 2 um at 6 um, M9 2 um at 8 um
     - 1.158%, 7.30 mV under ``u_walker1``
     - 1.178%, 7.42 mV under ``u_walker0``

The new grid reads 19% less drop, over the 7% that the grade needs. It uses
no signal layer, so the route was unchanged in kind (no gcell over capacity,
no detailed-route violation). The deck passed it at sign-off with no judged
violation, and its markers in the rule that stock blocks also break
(V7.M8.AUX.2) rose from 341,197 to 561,949 with the added M7 to M8 vias.
Setup of that trial top fell from +146.3 to +124.6 ps on the same worst
path, from a different placement of an unchanged netlist, since no signal
uses M8 or M9. With the grid unchanged, the flow rebuilt the release's
DEFs byte for byte.

Top runs
--------

The grade's top was synthesized at 909 ps from the patched copy (15,995
cells) with the grade walker's slow view. Its delay lines were solved again
for the walker's new insertion delay of 300.8 ps at SS and 195.2 ps at FF
(1.0 grade: 297.6 and 195.3 ps), for a common latency of 571.2 ps at SS
and 364.5 ps at FF (1.0 grade: 567.5 and 361.6 ps). Each line ends 3.1 to
12.3 ps past its target at SS and 1.1 to 9.8 ps at FF.

- t1100-signoff-1, on the walker of w1100-signoff-2: SIGNOFF PASS, setup
  +78.9 ps, hold +9.9 ps at FF, IR drop 1.298%.
- t1100-signoff-2, on the walker of w1100-signoff-3: SIGNOFF PASS, setup
  +79.7 ps, hold +10.1 ps at FF, IR drop 1.299%, 20,968 cells in the top.

::

  sukhona_fc_1100 func SS setup: 9862 paths, worst 200 classed, worst slack +79.7 ps
  start                 end                   kind      paths  worst ps
  port tx_ready         reg u_result_merge    port         39     +79.7
  reg u_config_decoder  reg u_config_decoder  internal     34    +105.3
  walker u_walker1      reg u_result_merge    internal      1    +105.5
  reg u_dispatcher      walker u_walker2      internal      2    +109.9

The worst top path is now the action stage's ``tx_ready`` into the output
buffer, which has 429 ps after the neighbour's 450 ps and the uncertainty,
against 520 ps at 1.0 GHz. In the 1.0 top (s-4) the worst class was inside
the merge at +146.3 ps.

Flat timing
-----------

Both grade levels in one session, every mode at both corners
(``make flat-timing GRADE=1100``):

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 GHz (s-4)
     - t1100-signoff-1 layouts
     - t1100-signoff-2 layouts
   * - func SS setup (ps)
     - +96.6
     - +37.8
     - +77.4
   * - func FF hold (ps)
     - +10.0
     - +9.9
     - +10.1
   * - worst class at SS
     - walker node loop
     - walker node loop
     - walker node loop
   * - across the walker pins, SS setup (ps)
     - +224.3
     - +97.5
     - +108.4
   * - across the walker pins, FF hold (ps)
     - +29.4
     - +31.7
     - +33.5
   * - shift SS setup (ps)
     - +4,897
     - +4,770.7
     - +4,907.4

The node loop stays the worst flat class in each walker copy, at the
walker's own figure (+77.4 ps against +77.4 ps alone). The walker port
registers are clocked 12.6 to 23.1 ps before the facing top registers at SS
and within -5.3 to +1.5 ps of them at FF on the t1100-signoff-2 layouts (1.0
grade: -21.2 to +2.3 ps at SS, -5.7 to +4.5 ps at FF).

The spine measured again on the t1100-signoff-2 layouts arrives at most
593.3 ps after the walker's reference register at SS, within the 620 ps
budget, and the top needs at most 625.1 ps after a response pin, within
655 ps. The earliest request arrives 21.1 ps after it at FF, against the
20 ps minimum.

IR drop, power and SLVT
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure (w1100-signoff-3, t1100-signoff-2)
     - 1.0 GHz (s-3, s-4)
     - 1.1 GHz grade
   * - walker drop
     - 0.367%
     - 0.392% VDD, 0.368% VSS
   * - top drop
     - 1.452%
     - 1.276% VDD, 1.299% VSS
   * - sum (``make ir-total``)
     - 1.819%
     - 1.668% VDD, 1.667% VSS
   * - block power at SS, workload
     - 623 mW
     - 686.8 mW, 112.9 mW in each walker
   * - SLVT share (``make targets``)
     - walker 3.3%, top 0.6%, block 2.9%
     - walker 6.7%, top 0.5%, block 5.8%

Own checks
----------

On the t1100-signoff-2 layouts every own check of the grade passed: scan
shift through every chain of both levels, the four-state run with the 1.1
bench's four-state patch, flat timing, the IR sum, the floorplan and scan
targets with the SLVT share, the macro map (the same map as the 1.0 grade's,
``doc/macro_map.rst``), the hand-off views and their comparison with
sign-off. ``scripts/spine_arrival.tcl`` was seen to fail on a missing
walker netlist, on a walker SPEF cut short and on constraints that cut the
top's driver of one request pin.
