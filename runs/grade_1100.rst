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
