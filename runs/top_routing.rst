Top clock tree, routing and first sign-off runs
===============================================

Runs t-cts-1 to t-signoff-2 took the placed top through its clock tree,
routing, ECO stage and GDS, on the routed walker's views (w-eco-2). Figures
name the run that made them; the stage figures are the flow's own.

Clock tree
----------

The trunk climbs the spine with a ``BUFx12f`` at the height of each row's
walker clock pins and a tap for each row. Every top register and every
walker clock pin less the walker's insertion delay (295.6 ps at SS, 195.9
ps at FF from ``clock_insertion.json``) are brought to one latency by
``BUFx4`` delay lines. A row-3 walker pin cannot be clocked before about
213 ps at SS, so the common latency is about 505 ps.

Four faults of the first tries were found in the reports and mended:

- The placer's legalizer keeps every cell that is not a member out of an
  inclusive region, so the tree, delay and repair buffers were pushed into
  the channels beside the pins. The regions are now removed before the tree,
  and the port buffers, which placement had pushed under ``u_walker0`` and
  ``u_walker1``, go back under their pins.
- Repair passes had grown the ``scan_en`` net into a chain of 58 levels and
  1,229 buffers. The tree below its port buffer is now built anew by place,
  8 levels and about 160 buffers.
- Nets named like their instances made sign-off's SPEF reader skip their
  wires, so row 2 read 55 ps early and port skew failed (74 ps against
  50 ps). Every net that the flow creates now ends in ``_net``.
- Fill after the ECO stage had reached 1.24 million instances. Decap and
  filler cells now go in within the ECO stage, wide ones first, before its
  detailed route, about 140,000 instances.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Other
   * - clock tree
     - +157.8
     - +23.6 (SS)
     - latency 505.1 ps, spread 6.9 ps (SS)
   * - ECO stage (after routing)
     - +229.6
     - +9.9
     - 0 router markers, no slew, load or fanout miss
   * - sign-off, t-signoff-1
     - +234.4
     - +9.7
     - TT hold +16.7 ps, port skew 11.2 ps, clock slew 24.1 ps

The worst slew into a walker request pin fell from 390 ps at placement
(t-place-3) to 144 ps after the tree.

First whole run
---------------

t-signoff-1 passed every check but ir, drc and lvs included, with the
walker's run w-signoff-4 found for the levels check:

::

  FAIL  ir           0 of 2 items passed, 589 s
        fail drop/VDD: 2.16 % (at most 1.5), 13.6 mV at u_walker2 (162.27, 272.187)
        fail drop/VSS: 2.374 % (at most 1.5), 15 mV at u_walker0 (162.194, 89.896)
  SIGNOFF FAIL sukhona_fc (not signed off): 28 passed; failed: ir

The block draws 623 mW, 614.5 mW of it in the six walkers at 102.4 mW
each, and the worst points are the walkers' own supply terminals. Each bump
fed its rail at one point at its centre. Fed instead along its M9 strap
over the length of its 16 um pad, every 2 um (the package assumption of the
bump map), the same layout read 1.84% and 1.95%.

The largest currents ran in the M8 straps at the spine's edges, carrying
the walkers' current in from the bumps over the spine. The top's M7 straps
over the walkers stood at 10.8 um for each net, so a walker reached its M6
pins over 18 straps of each net. They now stand at 5.4 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - VDD drop
     - VSS drop
     - Worst point
   * - t-signoff-1
     - one feed point a bump, M7 at 10.8 um
     - 2.16%
     - 2.37%
     - walker supply terminals
   * - same layout
     - each bump fed over its pad
     - 1.84%
     - 1.95%
     - walker supply terminals
   * - t-ir-2
     - M7 at 5.4 um for each net
     - under 1.5%
     - 1.99%
     - rx input buffers in the bottom row
   * - t-ir-3
     - port buffers kept out of the bottom row
     - 1.45% (worst rail)
     -
     - passes

With the walkers' drop under control, t-ir-2 showed 73 cells over the limit,
all in the bottom row between x = 200 and 230 um, under the rx pins:

::

  fail drop/VSS: 1.9895 % (at most 1.5), 12.5 mV at input97 (214.299, 0)

The bottom row's lower rail (VSS) lies on the die edge. The M5 straps end
at their last via, at y = 0.247 um (VDD) and 0.369 um (VSS), so no strap
reaches that rail, which is fed along M1 and M2 from far away. The clock
tree stage had put the port buffers at y = 0 under their pins. They now take
the second to fourth rows in turn, and 11 cells are left in the bottom row
under the spine (four hold buffers, four input and three output buffers).
The walker's bottom row has the same rail, with few cells and no port
buffers in it, and its drop passed.
