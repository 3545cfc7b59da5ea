Spare cells in the 1.1 GHz grade
================================

Release 1.3 adds spare clusters to both levels of the 1.1 GHz grade. Each
cluster holds 16 LVT cells and two ties (``flow/spare_cluster.csv``), and the
clusters stand where the generated maps ``flow/walker/spare_map_1100.csv`` and
``flow/sukhona_fc/spare_map_1100.csv`` put them. ``flow/spares.tcl`` creates
them in the stitch hook, after global placement and ahead of the chains,
so that the spare flops are stitched by location like any flop. The figures
below compare release 1.2 (run s-5) with the grade with spares (walker run
w1300-signoff-2, top run t1300-signoff-2, built from the flow of commit ec8fa2e, and the own
checks on their layouts). Release run s-6 at commit ac4c9f3 rebuilt these
layouts byte for byte and gave the same figures. All timing rests on
typical-only SRAM views and is an estimate.

.. image:: ../doc/images/walker_1100.png
   :width: 420

The grade walker with its 42 spare clusters marked in red and numbered,
routing hidden (``make pictures-1100``).

.. image:: ../doc/images/sukhona_fc_1100.png
   :width: 300

.. image:: ../doc/images/sukhona_fc_1100_spine.png
   :width: 110

The grade top, and its spine from the south edge to row 3 with the spare
cells in red: 68 clusters in the south region, two beside each walker row.

Walker plan
-----------

``scripts/spare_plan.py`` reads the walker's floorplan. It finds the two rule
channels and the two node channels as the gaps between facing SRAMs and
puts three clusters on each rule channel's centre line, at a sixth, half
and five sixths of its length, and one in each node channel, a third of the
way up from the die edge. The rest of the standard-cell area is covered by
a hexagonal lattice of 15 um radius, whose points move to the nearest open
place at least 2 um clear of a halo. A point that reaches nothing that
the others miss is dropped, and points that the moved lattice misses get
clusters of their own.

The first plan let centres sit on a halo edge, and the check on the placed
walker failed there (cluster 17 within 2 um of ``u_node_bank_d1_w0``, and
cells over the rule SRAMs in the unlegalized placement). The plan then kept
centres 2 um clear of the halos, and the CI check moved from the global
placement to the legalized one.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
   * - band between the node band and the rule array
     - 14
   * - strip west of the rule array
     - 9
   * - node band west of the node SRAMs
     - 11
   * - rule channels
     - 3 and 3
   * - node channels
     - 1 and 1
   * - total
     - 42 (756 cells)

The plan reaches the open area within 14.4 um. On the final layout the
largest distance from a standard cell to a cluster centre is 17.59 um
(``rebuffer3567`` at the closed end of rule channel 0, to cluster 02), within
the check's 20 um. With the clusters against one halo edge instead of on the
centre line, the far edge at a channel's closed end would lie about 20 um
away, which is why the centre line was chosen. The plan has 42 clusters
rather than the plan's estimate of about 36, because the band is 30.7 um
tall and the strips are narrow, so a 15 um radius covers less than its full
hexagon there.

Top plan and the mapping of release 1.1
---------------------------------------

``scripts/spare_demand.py`` maps release 1.1's netlist difference (205
cells, six of them registers) and its 13 repair buffers onto the cluster's
kinds. Each master family has a few recipes in the cluster's kinds, where an
inversion is an inverter or a NAND2 or NOR2 with its inputs joined, and every
recipe is checked against the Liberty function of each master of its family
(1,221 checks). One recipe a family is then chosen for the fewest clusters.
The committed result is ``flow/sukhona_fc/spare_demand.json``.

::

  recipes checked against the Liberty: 1221
  added cells: 205 from the netlist (6 registers), 13 repair (BUFx2_ASAP7_75t_L x11, BUFx3_ASAP7_75t_L x2)
  master                   count repair  recipe
  INVx1_ASAP7_75t_L           43         inv
  AO32x1_ASAP7_75t_L          30         2 nand2 + inv + oai22
  OR2x2_ASAP7_75t_L           20         or2
  AND2x2_ASAP7_75t_L          17         and2
  NOR2x1_ASAP7_75t_L          13         nor2
  AO221x1_ASAP7_75t_L         12         aoi22 + inv + or2
  AO331x1_ASAP7_75t_L         12         and2 + aoi21 + nand2 + nor2 as inv + oai21
  BUFx2_ASAP7_75t_L           11     11  buf
  AO21x1_ASAP7_75t_L           7         aoi21 + nor2 as inv
  ...
  kind     per cluster  need clusters at 1.5x provided unused
  inv                2    90               68      136     46
  nand2              2    90               68      136     46
  nor2               2    78               59      136     58
  and2               1    41               62       68     27
  or2                1    45               68       68     23
  ...
  south_clusters 68 (largest of the kinds above)

Inverters, NAND2 and OR2 each set the count of 68. An exhaustive search
with these recipes found no mapping into 67 clusters. Taking an XOR2 with one
input tied high as an inverter, or letting each instance choose its own
recipe, would give 66, and neither was used. The 135 cells that release 1.1
removed are not counted as spares.

The south region therefore holds 68 clusters, in three columns across the
spine over the region's height, and the spine two beside each walker row,
74 clusters and 1,332 cells in all. The channels between walkers hold none.
On the top the clusters are held fixed through global placement, which
otherwise pulls each one apart towards its chain neighbours, and released
for legalization (``flow/spares_release.tcl``). The legalizer's improvement
pass still moved cluster 72 (beside row 3) 32.8 um along the spine and spread
it over 8.1 um; it stays beside row 3.

The first top run took its map from the floorplan of the top built on the
release 1.2 walker. The grade walker's new views changed the top's
synthesis and so the south region's height by about 0.3 um, and the map check
differed. The map was written again from the final floorplan and the top
rebuilt (t1300-signoff-2).

Route gate and congestion
-------------------------

The grade walker's global route stayed clean with the clusters in place: 0
gcells over capacity. ``make congestion-map-1100`` reads the global route's
gcells and a route without nets for the blocked tracks:

.. image:: ../doc/images/walker_1100_congestion_m2.png
   :width: 420

.. list-table:: Rule channels, M2, global route (capacity after adjustments)
   :header-rows: 1

   * - Channel
     - Release 1.2, use
     - Release 1.2, gcells with 0 and 1 free track
     - With spares, use
     - With spares, gcells with 0 and 1 free track
   * - rule channel 0
     - 42.8%
     - 211, 369
     - 43.8%
     - 231, 364
   * - rule channel 1
     - 39.0%
     - 233, 378
     - 37.9%
     - 179, 358

No gcell of either channel overflows on any layer in either run. The
fullest M2 gcell with spares is at 11 of 11 tracks (56.4 um, 124.8 um),
next to the west column's stack gap.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (s-5)
     - With spares
   * - walker setup, ``func`` SS, worst class
     - +68.6 ps, request ports
     - +59.7 ps, request ports
   * - walker node loop, SS
     - +77.4 ps
     - +69.3 ps
   * - walker worst internal class, SS
     - +77.4 ps, node loop
     - +62.0 ps, context store to rule stage
   * - walker hold, FF
     - +13.6 ps
     - +14.0 ps (a spare flop's QN to the next SI)
   * - walker shift setup, SS
     - +9,160 ps
     - +9,151 ps
   * - walker route gate, setup at global route, SS
     - +36.3 ps
     - +25.6 ps
   * - top setup, ``func`` SS, worst class
     - +79.7 ps, ``tx_ready``
     - +44.8 ps, ``tx_ready``
   * - top worst internal class, SS
     - +105.3 ps, decoder
     - +49.3 ps, decoder to dispatcher
   * - top hold, FF
     - +10.1 ps
     - +9.9 ps
   * - top shift setup, SS
     - +4,911 ps
     - +4,916 ps
   * - flat timing, setup SS and hold FF
     - +77.4 ps, +10.1 ps
     - +44.0 ps, +9.9 ps
   * - flat timing across the walker pins, setup SS and hold FF
     - +108.4 ps, +33.5 ps
     - +128.1 ps, +37.9 ps
   * - walker port registers against the facing top registers, SS and FF
     - -23.1 to -12.6 ps, -5.3 to +1.5 ps
     - -17.1 to -6.5 ps, -1.9 to +5.6 ps
   * - walker insertion delay at its port registers, SS and FF
     - 300.8 and 195.2 ps
     - 326.3 and 209.2 ps
   * - top common latency, SS and FF
     - 571.2 and 364.5 ps
     - 575.6 and 365.4 ps
   * - walker clock skew and slew, SS
     - 23.3 ps, 29.9 ps
     - 26.1 ps, 24.3 ps
   * - top clock skew and slew, SS
     - 18.0 ps, 23.8 ps
     - 12.3 ps, 25.5 ps
   * - spine, latest request and top's need at SS, earliest request at FF
     - 593.3, 625.1, 21.1 ps
     - 504.0, 581.6, 21.4 ps
   * - IR drop, walker and top, VDD
     - 0.392%, 1.276%
     - 0.419%, 1.280%
   * - IR drop of both levels, VDD and VSS
     - 1.668%, 1.667%
     - 1.699%, 1.675%
   * - walker power and leakage, SS
     - 112.87 mW, 1.924 mW
     - 113.21 mW, 1.953 mW
   * - block power and top leakage, SS
     - 686.8 mW, 0.259 mW
     - 689.1 mW, 0.302 mW
   * - cells placed, walker and top
     - 19,508 and 20,968
     - 20,803 and 22,813
   * - walker chains
     - 4 of 885 to 886 flops
     - 4 of 906 to 907 flops, 84 spare flops
   * - block chains
     - 12 of 2,138 to 2,140 flops, 25,664 flops
     - 12 of 2,192 to 2,194 flops, 26,316 flops, 652 spare flops

The walker's tree gained 84 sinks, many in the corners and the strips
where no register was, so its insertion delay at the port registers rose
25.5 ps at SS. The top's delay lines were solved again for it, and end
4.1 to 11.2 ps past target at SS, as before. Row 3's tap, which drove only
the walkers before, now drives the four spare flops of the row 3 spine
clusters. In the top, the south clusters stand among the decoder and the
dispatcher, and the worst internal class moved to the decoder's writes into
the dispatch register. Both levels keep more than the 30 ps of setup aimed
at.

Own checks on these layouts
---------------------------

- ``make targets GRADE=1100``: the floorplan and scan targets pass, and the
  spare check counts every cluster complete at both levels, finds none
  outside the standard-cell area or in a channel between walkers, and
  gives 17.59 um as the walker's largest distance. The spare demand, both
  maps and ``doc/spare_map.rst`` generate again without difference.
- ``make walker-scan-shift`` and ``make top-scan-shift GRADE=1100``: every
  chain shifts, with the spare flops counted in each chain's trace (walker
  chains 0, 1 and 3 hold 28, 14 and 42 of them, chain 2 none, since the
  chains are cut into bands by height).
- ``make top-four-state GRADE=1100``: pass.
- ``make flat-timing GRADE=1100``: every mode and corner passes. The
  annotation check sets aside 4,564 drivers without a load, the open
  outputs of the spare gates of the top and of each walker copy, and names
  them in its log.
- ``make spine-arrival GRADE=1100``: the three bars pass, the FF minimum
  by 1.4 ps.
- ``make ir-total GRADE=1100``: pass.
- ``make release-1.2-rebuild``: both grade levels built with ``SPARES=0``
  in their own folders equal release 1.2's final DEFs and netlists byte for
  byte. The comparison was seen to fail on a copy with one byte changed and
  on a missing label.

Checks seen failing
-------------------

- ``scripts/spare_check.py``: on a cluster short of one kind, a cluster
  over a rule SRAM, a cluster moved away (distance 48.2 um), a malformed
  name (``spare_c04_nand21``), a wrong master and a top cluster between
  ``u_walker0`` and ``u_walker2``. It stops on a DEF without spares or cut
  short.
- ``scripts/spare_map.py``: on a map without one cluster of the layout.
- ``scripts/spine_arrival.tcl``: on budgets tightened in a copied walker
  run, on missing and unparsed delay lines and on the 1.0 walker against
  the grade's top.
- ``scripts/release_checksums.py``: on a changed byte, a missing label, a
  missing file and an unparsed line.
- ``scripts/congestion_map.tcl``: on a database without a global route and
  on a missing map.

Not done
--------

No metal-only change was made on the base, so the procedure in the
integration notes has not been tried on it.
