Top floorplan
=============

The top ``sukhona_fc`` places the hardened walker six times, in two columns
of three beside a north-south spine 40 um wide. The west column is mirrored
(MY) and the east column is in master orientation (R0), so that the walker
pins of both columns face the spine. ``u_walker0`` and ``u_walker1`` form row 1
at the south, ``u_walker2`` and ``u_walker3`` row 2, and ``u_walker4`` and
``u_walker5`` row 3. The top's own logic sits at the south end of the spine,
under the pins, and the spine registers of row 3 sit in the spine at the
height of the row 2 walker pins. Signals use M1 to M7, and M8 and M9 carry
only the supply mesh.

The floorplan is generated, not typed in. ``flow/sukhona_fc/floorplan.py``
reads the synthesized netlist and the walker abstract in OpenROAD's Python,
finds the walkers as the instances of a block master, and writes the
outline, the walker places, the pins, the placement regions and the bump
origin for the flow's hooks.

Rows from the data flow
-----------------------

The rows follow the request path rather than the instance names. The script
traces each walker's payload pin (``req_data[0]``) back to the register that
drives it. A walker whose payload register is itself loaded from another
walker's payload register sits one spine stage further out, and goes to
row 3. The others are fed straight from the dispatch register and fill rows
1 and 2 in index order, even index in the west column. The script stops if
it does not find four near walkers and two far ones, so a change to the
dispatch or spine RTL cannot silently move a walker.

Outline
-------

The outline follows the walker abstract. With every channel at 10 um, the
height is fixed by the three rows, and the edge channels are then chosen to
give a 4:5 outline. With the walker at 192.726 by 172.26 um:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - height, 10 + 3 x 172.26 + 2 x 10 + 10
     - 556.78 um
   * - width, 0.8 x height
     - 445.42 um
   * - edge channels, (445.42 - 2 x 192.726 - 40) / 2
     - 9.99 um
   * - die and core, snapped to the site grid
     - 445.392 by 556.74 um (W:H 0.800)

The core equals the die. ``place_macro`` moves each walker by up to 0.05 um
so that its pins land on tracks, which leaves these channels:

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
   * - south edge to row 1
     - 10.03 um
   * - row 1 to row 2, row 2 to row 3
     - 9.97 um, 10.01 um
   * - row 3 to north edge
     - 10.22 um
   * - west edge, east edge
     - 9.99 um, 9.94 um
   * - spine
     - 40.01 um

All are plain channels without macros and stay under the 12 um limit.
Rows are cut 2 um around each walker, and every row piece gets an end cap
tap at both ends plus taps at 25 um, so the short pieces in the edge
channels are tapped too. Utilisation, taken as standard cells, taps and
macros over the core, is 81% at placement, almost all of it walkers (80%).

Spine and regions
-----------------

The spine carries the downstream bus (160 payload bits, a valid for each
walker and the piped reset) north from the dispatch register to the row 2
walkers and to the spine stage, and the upstream results (66 bits for each
walker) south to the merge. Through row 1 that is about 430 vertical wires,
against over 2,000 free tracks on M3, M5 and M7 in the 36 um between the
halos.

Two inclusive placement regions hold the top's logic where the plan puts
it. The legalizer keeps every cell that is not a member out of a region, so
the placement stage's repair buffers stand beside them, and the regions are
removed before the clock tree (see below).

.. list-table::
   :header-rows: 1

   * - Region
     - Members
     - Box
   * - ``spine_stage``
     - registers next to the row 3 walker pins and to no other walker, with
       the logic that only they feed or read
     - the spine between the halos, over the span of the row 2 walker pins
   * - ``south_logic``
     - every other cell of the netlist
     - the spine between the halos, from the south edge up to the height
       that the cells need at 55% density after scan and repair

The spine registers are found by the same tracing as the rows, not by
their module name. At the last run these were 291 registers and 616 other
cells, and the south region was 111.78 um tall.

Pins
----

All 223 signal pins sit on the south edge on M5, at a pitch of 0.144 um
(three tracks), in the order of the interface specification from west to
east, each bus in bit order. The band is 32 um long and is placed so that
``clk`` lies at the middle of the south edge (222.684 um, on the pin track
12 nm west of the exact middle), where the clock trunk starts up the spine. The band runs from 20.7 um west of the middle to 11.2
um east of it, so that it stays within the spine but for its first six
pins.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
   * - scan in
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[11]``
   * - reset
     - ``rst_n``
   * - parser input
     - ``rx_valid``, ``rx_data[0]`` to ``rx_data[127]``, ``rx_ready``
   * - clock
     - ``clk``
   * - action output
     - ``tx_ready``, ``tx_valid``, ``tx_data[0]`` to ``tx_data[63]``
   * - scan out
     - ``scan_out[0]`` to ``scan_out[11]``

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Where
   * - M1, M2
     - rails on every row
     - spine and channels
   * - M5, M6
     - 0.12 and 0.288 um straps at 5.4 um for each net
     - spine and channels, as in the walker
   * - M7
     - 0.544 um straps at 5.4 um for each net, running north
     - the whole die, joined to the walkers' M6 supply pins
   * - M8
     - 1.6 um straps at 8 um for each net, running east
     - the whole die
   * - M9
     - 1.6 um straps at 8 um for each net, running north
     - the whole die; these are the supply pins

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias one of
0.114 um, because the default via arrays on both are known to fail
sign-off. The walker grid is a macro grid with only the M6 to M7 connection,
so the top's M7 straps drop onto every crossing with a walker supply pin.

The 1.1 GHz grade draws about 11% more current, which would put the top's
1.452% of drop at about 1.61%, over its 1.5% share. With the resistance of
one layer set to zero at a time in a model of the drop on the 1.0 top, M8
held 3.9 mV of the 9.15 mV worst drop, M7 1.15 mV and M9 0.64 mV, so the
current that M8 spreads from the bumps to the walkers' centres is the main
cause. The grade's M8 straps are 2 um wide at a 6 um pitch for each net, and
its M9 straps 2 um wide at the same 8 um pitch, so that each bump keeps a
strap of its own net. 2 um is the deck's widest strap on both layers. M7 is
left as it is, because it also carries signals. On the 1.0 top this grid
read 1.178% instead of 1.452%, 19% less, with the worst points still at the
walker centres (7.42 mV on VSS under ``u_walker0``, where 8.92 mV was read
before). The settings are in ``flow/sukhona_fc/grade_1100.mk``.

Bump map
--------

The package assumption is a VDD and a VSS bump on a 40 um pitch for each
rail, the two rails offset by 20 um in both directions. The array is centred
on the die with every bump at least 10 um from an edge, which leaves room for
a 16 um pad. Each bump sits on the centre of an M9 strap of its own net,
which the 8 um mesh pitch allows because the VSS straps lie 4 um east of the
VDD straps.

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
     - Bumps
   * - VDD
     - 12.696 + 40 i, i = 0 to 10
     - 18.37 + 40 j, j = 0 to 13
     - 154
   * - VSS
     - 32.696 + 40 i, i = 0 to 10
     - 38.37 + 40 j, j = 0 to 12
     - 143

The origin moves with the outline. ``floorplan.py`` writes the list as
``bumps.csv`` beside the floorplan, and the same points go to sign-off as
the supply sources. ``bump_sources.py`` feeds each bump along its M9 strap
over the 16 um of its pad, at nine points 2 um apart.

A first estimate of the static drop on the placed top, with each walker at
104 mW (64 mW of SRAMs and 40 mW of logic) drawn at its supply pins and one
feed point a bump, gave 0.98% on VDD and 1.09% on VSS at the slow corner,
against the top's share of 1.5%. With each bump fed over a 16 um square both
fell to 0.58%. The walkers' own drop comes on top of these figures.

Scan
----

Every flip-flop is swapped for its scan twin once the outline exists, and
scan_en reaches every SE pin. The RTL already routes top chain ``2w``
through walker ``w`` chains 0 and 1, and chain ``2w+1`` through its chains 2
and 3, to ``scan_out``. After a first global placement, the top's own flops
are cut into twelve segments of equal length and each is put between the
walker pin that drives ``scan_out[k]`` and that port. The segments of the
row 3 walkers take the highest flops, which include the spine stage, and
those of row 1 the lowest. Each segment sweeps strips 8 um wide, alternately
down and up, and ends in a buffer that drives its port. At the last run the
segments held 366 or 367 flops each. Placement then starts again with the
chains in the netlist, and repair builds a buffer tree of seven levels on
scan_en.

Timing at placement
-------------------

These figures are from run t-place-3, with walker views from the walker's
placed database before its clock tree, ideal clocks and the slow corner, so
they are estimates. The routed figures are in the sections below and in
``runs/``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - ``func``
     - 31.9 ps
     - 0
     - 30.8 ps
   * - ``shift``
     - 5140.7 ps
     - 0
     - 32.3 ps

The worst setup paths run from the dispatch register at the south to the
spine registers of the far row, and next to them to the upper ``req_data``
pins of the row 2 walkers, about 300 um away. The flow constraints give the
scan paths into the walkers and ``scan_en`` ten cycles of setup, since they
carry only shift data. ``make top-check`` holds the placed top to the
outline, channel, pin, layer, scan and tap targets in CI.

Clock tree
----------

``clk`` enters at the middle of the south edge and climbs the centre line of
the spine as a trunk of BUFx12f buffers, one at the height of each row's
walker clock pins (1, 194.2 and 376.5 um) and a repeater halfway between
rows. Each row takes its tap from the trunk at its own height. Every register
of the top is put on the tap of the row that it lies beside, which gives
4,109 registers to row 1 and the 291 spine registers to row 2. Row 3 holds
no register of the top, so its trunk serves only the walkers. The tree
builder builds below the two taps only, with a skew limit of 30 ps, and
clock wires are estimated on M5.

Each walker has its own tree, and its port registers are clocked its
insertion delay after its clock pin, as the walker's flow measures it
(297.6 ps slow, 195.3 ps fast, on the layout of w-signoff-6). The walker
pins are kept off the tree builder, so that they do not end up on a macro
tree of their own. After the tree each pin gets a BUFx16f beside it, fed
from the trunk of its row. We then bring every register of the top to one
latency, and every walker pin to that latency less the insertion delay, at
both corners:

- The walker's tree spends much of its insertion in wires, so it is only
  1.52 times slower at SS than at FF, while plain buffers are 1.6 to 1.7
  times slower. Each delay line is therefore built from two cells whose
  delay scales differently, an SLVT ``BUFx4`` (20.6 and 13.2 ps in a line,
  ratio 1.56) and an RVT ``HB1xp67`` delay cell (24.6 and 11.9 ps, ratio
  2.07), in the counts that come nearest the line's target at both corners.
- The common latency at SS starts at the later of the rows' own latency and
  of what the farthest walker needs, and may rise by up to 60 ps. For each
  pair of latencies at SS and FF, each line's best counts leave a miss, and
  the pair with the smallest worst miss is taken: 567.5 and 361.6 ps, each
  line within 5.6 ps by estimate.
- At run t-cts-5 the row taps took 19 and 15 buffers, the row 1 walkers 10
  buffers, the row 2 walkers five buffers and one delay cell, and the row 3
  walkers two delay cells (``u_walker5`` one buffer more).

The row taps need a ratio that only the SLVT buffers give, so their lines
are long, and the latency is 66 ps above that of the single-cell lines of
t-signoff-2. Paths inside the top diverge only below the taps, and the
walker paths, which diverge at the trunk, have the 720 ps budget of the
walker pins. Port budgets count from the mean clock arrival, so they do not
move with it.

The placement regions are removed before the tree is built, because the
legalizer keeps every cell that is not a member out of a region. Left in
place, they pushed the tree, delay and repair buffers into the channels
beside the pins, where some 800 buffers of the scan_en tree piled up.
The port buffers, which the regions had pushed into the channel under
``u_walker0`` and ``u_walker1``, go back under their pins. The scan_en tree
below its port buffer is built anew by place, in runs of up to 32 enable
pins no more than 8 um apart in height behind a BUFx4 each, with a leaf of
its own for each walker pin, and runs of 12 leaves behind a BUFx12f. Repair
may size these buffers but does not buffer their nets, because earlier
passes of repair had grown the net into a chain of 58 levels.

After the walkers are hung, the flow SDC is read again with the tree built,
so that the port delays count from the registers' mean arrival, and slew,
setup and hold (5 ps margin) are repaired at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - mean latency of the top's registers
     - 573.3 ps
     - 362.0 ps
   * - spread of the registers' arrivals
     - 13.9 ps
     - 11.1 ps
   * - walker port registers against that mean
     - -4.9 to +9.2 ps
     - +4.3 to +10.1 ps
   * - worst slew into a walker request pin
     - 139.4 ps
     -

The figures are the flow's, on wires estimated from placement, at run
t-cts-5 (the layout of t-signoff-3). With single-cell lines balanced at SS
the walker port registers sat -0.8 to +8.5 ps from the mean at SS and +18.0
to +35.5 ps at FF (t-signoff-2).

Routing
-------

Signals use M2 to M7 and clocks M4 to M7. Global routing keeps the flow's
repair on its own estimates. ``route_gate.tcl`` then stops the flow
before detailed routing if any gcell is over its capacity, or if setup is
worse than -20 ps or hold worse than -5 ps at either corner. ASAP7 has no
antenna rules, so no antenna repair runs.

The ECO stage (``eco.tcl``) works on the routed database. It extracts the
wires, reads them for each corner, and repairs slew, setup and hold (5 ps
margin) with logic and pins as routed. Only new and resized cells are
legalized. Decap and filler cells then fill every free site, wide
ones first. The wires of every net whose cells or pins changed are removed,
and an incremental global route and a detailed route wire them again. The
final stage adds no fill of its own, writes the final DEF, netlist and
extraction, and streams the GDS with the walker's own merged in.

Nets that the scripts create never take the name of an instance. A SPEF
reader takes ``NAME:NODE`` for a pin of instance ``NAME`` where both exist,
and sign-off then timed those nets without their wires, which put row 2
about 55 ps early.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS, fast
     - Other
   * - clock tree, placement wires
     - 64.2 ps
     - 6.4 ps
     -
   * - global route
     - 131.9 ps
     - 8.8 ps
     - no gcell over capacity
   * - detailed route, extracted
     - 169.3 ps
     - 9.0 ps
     - 0 router violations
   * - ECO, extracted
     - 168.9 ps
     - 10.1 ps
     - 0 router violations, 209 hold buffers
   * - sign-off, func mode
     - 175.7 ps
     - 10.0 ps
     - clock skew 28.5 ps, port skew 20.4 ps, clock slew 23.8 ps

TNS is 0 at every stage and corner. Setup and hold pass at SS, TT and FF in
both modes at sign-off, and so do slew, capacitance and the clock checks.
The static drop on this grid and DRC and LVS of the final GDS are left to
the whole sign-off run.
