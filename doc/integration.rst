Sukhona-FC integration notes
============================

Sukhona-FC is delivered as one hard block, ``sukhona_fc``, which the chip
places twice, once in each 400GbE receive pipeline. It is built in ASAP7 for
1.0 GHz. The block has one clock, one synchronous reset, a 128-bit
valid/ready input from the parser and a 64-bit valid/ready output to the
action stage. All of its signal pins lie on the south edge, where both
neighbours abut. Inside, six copies of the hardened ``walker`` partition
stand in two mirrored columns beside a north-south spine, and the top's own
logic sits at the south end of that spine under the pins. What the block
does at its ports is specified in the Sukhona-FC interface document.

This is release 1.0, commit 487d744. Both levels gave SIGNOFF PASS under
the release bars in run s-3, which built them from a clean checkout of that
commit (``make signoff SIGNOFF_FLAGS=--release``), and every own check of
that run passed. Run s-3 gave the same sign-off figures as the sign-off runs
w-signoff-6 (walker) and t-signoff-3 (top) on the layouts that it rebuilt.
Each figure below names its run.

Release 1.1 adds the walker mask write as a functional ECO on the top of
release 1.0. What it changes is given in section Release 1.1 hand-off, and
the sections before it describe release 1.0.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 445.392 by 556.740 um (W:H 0.800), origin at the south-west corner
   * - core
     - the die above y = 0.270 um, with no standard-cell row on the south
       edge
   * - signal pins
     - 223, south edge, M5
   * - supply pins
     - ``VDD`` and ``VSS`` straps on M9 over the whole die
   * - layers
     - signals on M1 to M7, M8 and M9 carry only the supply mesh
   * - walker
     - 192.726 by 172.260 um, signal pins on its west edge (M4) in master
       orientation, supply pins on M6

The walkers are placed as below. Each origin is the lower-left corner of the
placed walker in the top's coordinates, from the final DEF of t-signoff-3.
The west column is mirrored, so that the pins of both columns face the
spine.

.. list-table::
   :header-rows: 1

   * - Instance
     - Row
     - Origin x, y (um)
     - Orientation
   * - ``u_walker0``
     - 1 (south)
     - 9.990, 10.032
     - MY
   * - ``u_walker1``
     - 1
     - 242.730, 10.032
     - R0
   * - ``u_walker2``
     - 2
     - 9.990, 192.240
     - MY
   * - ``u_walker3``
     - 2
     - 242.730, 192.240
     - R0
   * - ``u_walker4``
     - 3 (north)
     - 9.990, 374.496
     - MY
   * - ``u_walker5``
     - 3
     - 242.730, 374.496
     - R0

Where each of the 72 SRAMs sits, and which addresses and bits it holds, is
listed in the Sukhona-FC macro map, which ``scripts/macro_map.py`` generates
from the final layouts of both levels.

Pins
----

The 223 signal pins form one band on the south edge, on M5, at a pitch of
0.144 um (three M5 tracks). Each pin is 0.024 um wide and reaches 0.084 um
into the die from y = 0. The groups follow the order of the interface
document from west to east, and each bus runs in bit order from west to
east. ``clk`` is at x = 222.684 um, on the M5 track next to the middle of
the edge (222.696 um), where the clock trunk starts up the spine.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Direction
     - First x (um)
     - Last x (um)
   * - scan enable
     - ``scan_en``
     - in
     - 201.948
     -
   * - scan in
     - ``scan_in[0]`` to ``scan_in[11]``
     - in
     - 202.092
     - 203.676
   * - reset
     - ``rst_n``
     - in
     - 203.820
     -
   * - parser input
     - ``rx_valid``
     - in
     - 203.964
     -
   * -
     - ``rx_data[0]`` to ``rx_data[127]``
     - in
     - 204.108
     - 222.396
   * -
     - ``rx_ready``
     - out
     - 222.540
     -
   * - clock
     - ``clk``
     - in
     - 222.684
     -
   * - action output
     - ``tx_ready``
     - in
     - 222.828
     -
   * -
     - ``tx_valid``
     - out
     - 222.972
     -
   * -
     - ``tx_data[0]`` to ``tx_data[63]``
     - out
     - 223.116
     - 232.188
   * - scan out
     - ``scan_out[0]`` to ``scan_out[11]``
     - out
     - 232.332
     - 233.916

The x values are pin centres. The full list is the PINS section of the final
DEF (``build/sukhona_fc/final.def``). The floorplan script
(``flow/sukhona_fc/floorplan.py``) writes the placement commands into
``build/sukhona_fc/floorplan/pins.tcl`` from the outline, and the pin placer
then moves every pin 12 nm west onto its track. Every input drives a
buffer, and every output is driven by one.

Walker pins
~~~~~~~~~~~

The walker views are part of the hand-off, so the walker's pins are given
too. In master orientation its 238 signal pins lie on the west edge on M4,
each 0.084 um deep from x = 0 and 0.024 um tall, from south to north in the
order below. The pitch alternates between 0.672 and 0.720 um (14 and 15 M4
tracks). The full list is the PINS section of ``build/walker/final.def``.

.. list-table::
   :header-rows: 1

   * - Pins
     - First y (um)
     - Last y (um)
   * - ``clk``, ``rst_n``, ``req_valid``
     - 1.980
     - 3.420
   * - ``req_kind[0]`` to ``req_kind[2]``
     - 4.140
     - 5.532
   * - ``req_addr[0]`` to ``req_addr[9]``
     - 6.252
     - 12.636
   * - ``req_word[0]``, ``req_word[1]``, ``req_epoch``
     - 13.356
     - 14.796
   * - ``req_tag[0]`` to ``req_tag[15]``
     - 15.468
     - 26.124
   * - ``req_data[0]`` to ``req_data[127]``
     - 26.844
     - 117.036
   * - ``resp_valid``
     - 117.708
     -
   * - ``resp_data[0]`` to ``resp_data[63]``
     - 118.428
     - 163.164
   * - ``resp_init_done``, ``scan_en``
     - 163.884
     - 164.604
   * - ``scan_in[0]`` to ``scan_in[3]``
     - 165.276
     - 167.436
   * - ``scan_out[0]`` to ``scan_out[3]``
     - 168.108
     - 170.268

The walker's supply pins are 32 M6 straps of each net across its full width,
0.288 um wide, at 5.4 um for each net, with ``VDD`` centred at
y = 0.897 + 5.4 k and ``VSS`` at y = 0.513 + 5.4 k (k = 0 to 31). The
walker's LEF holds only these, and the top joins only these. The walker's
DEF also has supply pin shapes at the ends of its rails and M5 straps,
which are not meant to be joined.

Clock
-----

``clk`` is the only clock. It runs at 1.0 GHz in functional mode and at
100 MHz (10 ns) in scan shift. The constraints define it at the ``clk`` pin
with no source latency, so every figure here counts from the edge at that
pin, and the chip's own tree delay to the pin is the source latency at the
chip level. The pin drives one ``BUFx12f`` at the foot of a trunk that
climbs the spine with a tap for each row. The top's registers hang below the
taps, and each walker has its own tree, 298.4 ps deep at SS and 189.2 ps at
FF (mean over its registers, w-signoff-6). The top clocks each walker pin
early by that amount, so that the walkers' port registers and the top's
registers are clocked together.

The walker's tree is only about 1.5 times slower at SS than at FF, while the
top's buffers are 1.6 to 1.7 times slower. Each walker pin is therefore fed
through a delay line of SLVT buffers and RVT delay cells, in counts that
meet its target at SS and FF together. After the top's tree the walker pins
sit at 270.8 to 285.0 ps at SS and 171.0 to 176.8 ps at FF, and the walker
port registers lie -4.9 to +9.2 ps (SS) and +4.3 to +10.1 ps (FF) from the
mean of the top's registers (clock tree stage of the t-signoff-3 layout).

.. list-table:: Clock at the top's registers (t-signoff-3)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - mean arrival at the registers (insertion)
     - 567.5 ps
     - 433.3 ps
     - 357.8 ps
   * - port registers against that mean, worst
     - 18.4 ps
     - 11.0 ps
     - 7.2 ps

The sign-off run measured 23.3 ps of clock skew between the top's
registers at SS, and the worst slew at a register clock pin is 24.8 ps at
TT, against the kit's sign-off limit of 60 ps. The worst port register at
SS is a spine register of the far row (in ``u_spine_stage``), 18.4 ps ahead
of the mean.

With both levels in one session, the walker port registers of rows 1 and 2
are clocked 20.0 to 21.2 ps ahead of the top registers that face them at
SS, and those of row 3 within 2.3 ps. At FF every copy is within 5.7 ps
(run s-3, flat timing).
The flat setup and hold figures below include these offsets.

The chip's tree should treat ``clk`` as a macro clock pin with the insertion
above. The edge must reach the pin that much earlier than it reaches the
parser's and the action stage's registers, because the port budgets below
count from the block's registers. Whatever skew the chip leaves between those
registers and the block's comes out of the neighbours' share. The insertion
grows from 357.8 ps at FF to 567.5 ps at SS, so the balance should be
checked at both corners, since the hold budgets are 0 ps.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Delay, min and max
     - Drive or load
   * - every input but ``clk``
     - ``func``
     - 0 and 400 ps
     - ``BUFx4_ASAP7_75t_L``
   * - every output
     - ``func``
     - 0 and 450 ps
     - 5 fF
   * - every input but ``clk``
     - ``shift``
     - 0 and 4.0 ns
     - ``BUFx4_ASAP7_75t_L``
   * - every output
     - ``shift``
     - 0 and 4.5 ns
     - 5 fF

The budgets are 40% of the period for inputs and 45% for outputs, and they
are the specification's. Each delay counts from the clock's arrival at the
register nearest the mean arrival of the top's own registers, at each corner
(the insertion in the clock table), and not from the edge at the ``clk``
pin. The walkers' registers are not part of that mean. For the chip this
means that the parser may take up to 400 ps from the edge at its launching
register to an input pin, and may change the input from 0 ps after that
edge. The block leaves the action stage 450 ps from an output pin to its
capturing register, and holds the output until after that edge. Both
budgets stand only while the neighbours' registers are clocked together with
the block's.
``clk`` itself is also taken as driven by a ``BUFx4_ASAP7_75t_L``.

The functional constraints hold ``scan_en`` low. In ``shift`` it is timed
like the other inputs, at the shift clock under the 40% input budget
(4.0 ns), along its whole tree to every scan enable, clock gate, SRAM
enable and walker pin. That covers the switch between shift and capture,
which ``scan_en`` makes with a whole shift cycle to settle.

.. list-table:: Worst slack at the ports (t-signoff-3)
   :header-rows: 1

   * - Ports
     - Mode
     - Setup, SS
     - Hold, FF
   * - ``rst_n``
     - ``func``
     - +304.4 ps
     - +24.2 ps
   * - ``rx_valid``
     - ``func``
     - +266.1 ps
     - +24.5 ps
   * - ``rx_data``
     - ``func``
     - +200.5 ps
     - +16.4 ps
   * - ``tx_ready``
     - ``func``
     - +250.0 ps
     - +23.5 ps
   * - ``rx_ready``
     - ``func``
     - +331.4 ps
     - +55.1 ps
   * - ``tx_valid``
     - ``func``
     - +358.5 ps
     - +54.3 ps
   * - ``tx_data``
     - ``func``
     - +359.6 ps
     - +45.0 ps
   * - ``scan_out``
     - ``func``
     - +245.7 ps
     - +43.7 ps
   * - ``scan_en``
     - ``shift``
     - +4,894.8 ps
     - +27.4 ps
   * - ``scan_in``
     - ``shift``
     - +5,096.2 ps
     - +125.5 ps
   * - ``scan_out``
     - ``shift``
     - +5,195.7 ps
     - +43.7 ps

An input figure is the worst path from any pin of the group, read on the
wires and constraints of t-signoff-3. The input paths end at the top's own
port registers and the output paths start from them, except ``scan_en`` in
``shift``, whose worst path ends at the ``scan_en`` pin of ``u_walker4``. No
port path passes through a walker or an SRAM. The worst setup path of
the whole top is +146.3 ps, inside the result merge from a queue read
pointer to the tx register, and the worst hold path is +10.0 ps at FF,
along the scan chain between two flops of the configuration decoder.

Reset
-----

``rst_n`` is synchronous and active low, and the block has no reset
synchronizer of its own. Its first registers sample the pin, and the pin
is timed like any other input, so the chip must assert and release
``rst_n`` in step with ``clk`` inside the 400 ps input budget. A reset that
comes from an asynchronous source needs a synchronizer at the chip level.

``rst_n`` must stay low for at least 8 rising edges of ``clk``. That covers
the reset path inside the block, which is at most four registers deep, and
the longest operation that a reset must cut, a rule read-modify-write of six
edges. Reset takes effect from the first edge that samples ``rst_n`` low.
From just after that edge ``rx_ready`` and ``tx_valid`` stay low until the
reset has ended and every walker has swept its memories, so no transfer
takes place in either direction. Contexts, credits, queues, a pending write
flit, waits and the epoch are cleared, and keys and commands in flight are
dropped without a result or response. The memories keep their contents
through reset and are then swept, so the software must load the tree again
after every reset. ``rx_ready`` rises 256 to 270 cycles after the first
edge that samples ``rst_n`` high. The exact rules are in the interface
document, section Reset.

Scan
----

The block has full scan with 12 chains, shifted at 100 MHz with ``scan_en``
high. Chain ``k`` runs from ``scan_in[k]`` through two chains of walker
``k/2`` (rounded down), walker chains 0 and 1 for even ``k`` and 2 and 3 for
odd ``k``, then through a segment of the top's own flops, and leaves through
a buffer on ``scan_out[k]``. The memories are neither read nor written while
``scan_en`` is high. In functional mode ``scan_out`` carries the chains'
last flops and has no defined value. These flops have no reset, so in the
four-state netlist simulation of run s-3 ``scan_out`` stays unknown after
reset on 11 of the 12 chains. A chip-level check for unknown values should
leave ``scan_out`` out in functional mode.

Within a walker, chain ``i`` holds the ``i``-th quarter of its flops by
height in master orientation, chain 0 at the south. Each chain runs east
through the lower half of its band and back west through the upper half, in
strips 8 um wide. The top's flops are cut into twelve segments by height,
and the segments of the row-3 walkers' chains take the highest flops.

.. list-table:: Chains (final netlists of w-signoff-6 and t-signoff-3)
   :header-rows: 1

   * - Chain
     - Walker
     - Walker flops
     - Top flops
     - Length
     - Inverted at ``scan_out``
   * - 0
     - ``u_walker0``
     - 885 + 886
     - 367
     - 2,138
     - no
   * - 1
     - ``u_walker0``
     - 886 + 886
     - 367
     - 2,139
     - yes
   * - 2
     - ``u_walker1``
     - 885 + 886
     - 367
     - 2,138
     - no
   * - 3
     - ``u_walker1``
     - 886 + 886
     - 366
     - 2,138
     - no
   * - 4
     - ``u_walker2``
     - 885 + 886
     - 366
     - 2,137
     - yes
   * - 5
     - ``u_walker2``
     - 886 + 886
     - 367
     - 2,139
     - yes
   * - 6
     - ``u_walker3``
     - 885 + 886
     - 367
     - 2,138
     - no
   * - 7
     - ``u_walker3``
     - 886 + 886
     - 367
     - 2,139
     - yes
   * - 8
     - ``u_walker4``
     - 885 + 886
     - 367
     - 2,138
     - no
   * - 9
     - ``u_walker4``
     - 886 + 886
     - 366
     - 2,138
     - no
   * - 10
     - ``u_walker5``
     - 885 + 886
     - 366
     - 2,137
     - yes
   * - 11
     - ``u_walker5``
     - 886 + 886
     - 367
     - 2,139
     - yes

The chains hold all 25,658 flops (3,543 in each walker and 4,400 in the
top), and a full load takes 2,139 shift cycles, 21.4 us at 100 MHz.

The scan flop (``SDFH``) has only a QN output, and every link of a chain
runs from QN to the next SI with no other inverter, so each flop inverts
once. The flop at place ``p`` from ``scan_in`` (``p`` = 1 for the first)
takes the bit applied at ``scan_in`` inverted ``p - 1`` times, and holds it
as the register's value. A bit appears at ``scan_out`` after exactly as
many edges as the chain is long, inverted when that length is odd. The
lengths and inversions come from ``scripts/scan_chains.py`` on the final
netlists, and the scan shift simulation of run s-3 (``make
walker-scan-shift top-scan-shift``) measured every chain against them.

Power
-----

The block has one supply, ``VDD``, with ground ``VSS``. Its supply pins are
the M9 straps of the top's mesh, which run north over the whole height of
the die.

.. list-table:: M9 supply pins (final DEF of t-signoff-3)
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Centre x (um)
   * - ``VDD``
     - 55
     - 1.6 um
     - 4.696 + 8 k, k = 0 to 54
   * - ``VSS``
     - 55
     - 1.6 um
     - 8.696 + 8 k, k = 0 to 54

The top's LEF holds only these straps. The final DEF also lists pin shapes
of both nets on M1, M2, M6 and M8 at the die edges, where the grid's rails
and straps end. They are not meant to be joined, and the chip should connect
the M9 straps only.

Bump map
~~~~~~~~

The static drop of the top was analysed for a VDD and a VSS bump on a 40 um
pitch for each rail, which is the package assumption of this block. The two
rails are offset by 20 um in both directions, and the array is centred on
the die. Each bump sits on the centre of an M9 strap of its own net, and its
16 um pad feeds that strap along its length at points 2 um apart (nine
points for each bump), with an ideal supply at every point. The full list is
``build/sukhona_fc/floorplan/bumps.csv``, which the floorplan script writes
and ``flow/sukhona_fc/bump_sources.py`` turns into the sign-off sources.

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
     - Bumps
   * - ``VDD``
     - 12.696 + 40 i, i = 0 to 10
     - 18.37 + 40 j, j = 0 to 13
     - 154
   * - ``VSS``
     - 32.696 + 40 i, i = 0 to 10
     - 38.37 + 40 j, j = 0 to 12
     - 143

A sparser bump array, or bumps that do not land on straps of their own net,
needs the top's drop analysed again.

Current and drop
~~~~~~~~~~~~~~~~

Power is taken at SS, 0.63 V, with the activity of the sustained workload at
750 M lookups/s. The SRAMs count at the specification's 4 mW for each
256x64 and 6 mW for each 64x256 at full read rate, 64 mW a walker, on top of
what their Liberty views give. Glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Current at 0.63 V
     - Run
   * - one walker
     - 102.4 mW
     - 162.5 mA
     - w-signoff-6
   * - top's own cells
     - 8.6 mW
     - 13.7 mA
     - t-signoff-3
   * - block
     - 623.0 mW
     - 989 mA
     - t-signoff-3

Of a walker's 102.4 mW, 98.0 mW is drawn by its SRAMs, the specification's
64 mW plus 34.0 mW from their Liberty views. Where the Liberty figure
models the same reads, that part is counted twice, and the block's power
and drop are high by up to 34 mW a walker.

The chip's two blocks thus draw about 1.98 A on each rail. The
specification allows 2% of static drop on each rail, 12.6 mV, and the two
levels' drops add, so we give 0.5% (3.15 mV) to the walker and 1.5%
(9.45 mV) to the top. The top's analysis loads every walker with its own
sign-off power.

.. list-table::
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - Run
   * - walker, 0.5% allowed
     - 0.367% (2.31 mV)
     - 0.350% (2.21 mV)
     - w-signoff-6
   * - top, 1.5% allowed
     - 1.452% (9.15 mV)
     - 1.416% (8.92 mV)
     - t-signoff-3
   * - sum, 2% allowed
     - 1.819%
     - 1.766%
     - ``make ir-total``, run s-3

The worst points of the walker lie at an SRAM clock tap near its north
edge, and those of the top at walker supply terminals, in ``u_walker2`` for
``VDD`` and ``u_walker0`` for ``VSS``. The top's analysis draws each
walker's current at the walker's M6 supply pins, and the sum takes both
worst points as if they coincided. The analysis takes ideal supplies at the
bumps, so the whole 2% is spent between the bumps and the cells. The drop
of the package and of the chip's own supply above the bumps is not part of
it.

Corners and derates
-------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Use
   * - SS
     - 0.63 V, 100 C
     - setup, power, static drop
   * - TT
     - 0.70 V, 25 C
     - clock slew
   * - FF
     - 0.77 V, 0 C
     - hold

Every mode is timed at all three corners, with parasitics extracted from the
routed layout. ASAP7 has one set of extraction rules, which serves every
corner. Cell and net delays carry a 5% derate for on-chip variation, early
and late. Both SRAMs have only a typical view (0.70 V, 25 C), which is used
at every corner with a 10% derate instead. The clock uncertainty is 30 ps
for setup and 8 ps for hold.

Timing across the hierarchy
---------------------------

Each level signs off alone, the top with the walkers as their Liberty
views. Flat timing (``make flat-timing``) reads both routed netlists with
their extracted wires into one session, counts the top's port delays from
the register that the top's own sign-off chose, and judges every path.
These figures come from run s-3. The check sets aside 24 drivers that have
no load and so no wires, the carry outputs of four full adders in each
walker, and stops on any loaded driver without parasitics.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +96.6 ps
     - +30.1 ps
   * - ``func``
     - FF
     - +318.0 ps
     - +10.0 ps
   * - ``shift``
     - SS
     - +4,897.4 ps
     - +30.1 ps
   * - ``shift``
     - FF
     - +5,268.0 ps
     - +10.0 ps

The worst setup path at SS lies inside ``u_walker1``, in its node loop. Flat
hold at FF equals the top's own +10.0 ps (t-signoff-3). Across the walker
pins the worst setup path is +224.3 ps at SS, from the response valid
register of ``u_walker2`` to its merge FIFO, and the worst hold path is
+29.4 ps at FF, from a response register of ``u_walker0`` to its merge
FIFO.

A timer that counts the output delays from the reference register itself,
as the flat session does, finds less output slack than sign-off. Flat at FF,
``scan_out[9]`` reads +318.0 ps against +359.3 ps in t-signoff-3, and a
session of the top alone on the wires and constraints of t-signoff-3 reads
it at +177.3 ps at SS against +245.7 ps. Its path starts at the spine
register that is clocked earliest. The input paths agree with sign-off
within 0.5 ps.

Estimates
---------

The figures that rest on the SRAMs' typical-only views are estimates. These
are every timing figure inside a walker (setup +49.2 ps at SS at its request
pins and hold +12.5 ps at FF, w-signoff-6), the walker's Liberty views, and
so every path of the top that passes through a walker, as well as the SRAM
power and the static drop that follows from it. The top's port paths, and
the port slacks above, do not touch an SRAM.

Hand-off views
--------------

``make views`` writes the hand-off views of both levels from their final
databases into ``build/views/``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the walker, and the top with the walker merged in
   * - LEF
     - abstracts of the walker, with supply pins on M6 only, and of the top,
       with supply pins on M9 only
   * - Liberty
     - timing models at SS, TT and FF, each written with one corner loaded,
       the clock propagated and the wires extracted
   * - netlist
     - gate-level Verilog of both levels
   * - SPEF
     - one for each level, since one set of extraction rules serves every
       corner
   * - SDC
     - one for each mode (``func``, ``shift``) and corner, as sign-off reads
       it, naming the port reference register of that corner

The top's GDS holds two exact copies of the shapes of every standard cell
that the walker uses and of nine via cells, because the final merge reads
the walker's GDS, with its own copies of those cells, after the kit's. The
masks are unchanged. A chip-level merge in KLayout should read the kit's
GDS after the top's with the conflict mode that skips or overwrites a cell
already defined, not the default, which adds the shapes of a third copy.

The walker keeps 280 ps behind its request and response pins, so the top's
spine wiring has 720 ps, with a minimum input delay of 20 ps. These budgets
are derived in the walker floorplan note, section Port budgets.

Liberty models
~~~~~~~~~~~~~~

``make views-compare`` times each Liberty model alone under the port
constraints of its level's sign-off, mode ``func``, and sets its port
slacks beside those of sign-off (w-signoff-6 and t-signoff-3). The table
gives the range of the model's slack less sign-off's over every port, in
ps. A positive figure means that the model is optimistic.

.. list-table::
   :header-rows: 1

   * - Model
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - walker, SS
     - -1.2 to +8.3
     - -11.1 to -0.8
     - -8.2 to -2.5
     - -0.5 to +7.2
   * - walker, TT
     - +1.4 to +12.5
     - -12.1 to -1.7
     - -6.7 to +2.5
     - -3.5 to +5.8
   * - walker, FF
     - +0.9 to +12.5
     - -12.1 to -1.5
     - -5.8 to +5.3
     - -5.9 to +4.5
   * - top, SS
     - -46.1 to +0.4
     - -11.7 to +1.4
     - -6.6 to +1.8
     - -2.6 to +6.1
   * - top, TT
     - -5.1 to +0.1
     - -8.2 to +1.1
     - -4.1 to +3.3
     - -3.6 to +3.2
   * - top, FF
     - -3.7 to +0.1
     - -6.3 to +0.7
     - -2.6 to +4.4
     - -4.4 to +2.5

A model is at most 12.5 ps optimistic, on the walker's ``scan_in[0]`` at TT
and FF, which has more than 470 ps of setup there. On the request inputs
the walker model is at most 6.0 ps optimistic at SS, within their 49.2 ps
of setup. The top's
model is up to 46.1 ps pessimistic at SS on ``rx_data`` inputs that have
about 300 ps of slack. Against the views' own extraction every model is
within 9.2 ps of the layout.

Open items
----------

Nothing fails: the pending list ``tb/pending`` is empty. These weaknesses of the
analysis remain, and none of them has a check:

- Both SRAMs have only a typical view, so every timing figure that touches
  a walker is an estimate.
- The top's IR analysis draws each walker's current at the walker's supply
  pins, not where its cells and SRAMs draw it.
- The SRAM power may be counted twice in part, as Current and drop states.
- The top's delay lines end 4 to 14 ps past their targets at SS, which the
  flat figures above include.
- Flat timing's annotation check does not see a walker net that reaches a
  walker pin missing from the walker's SPEF, since the top's SPEF annotates
  that net's driver.

Release 1.1 hand-off
--------------------

Release 1.1 adds one configuration command, the walker mask write (opcode
5). With it software takes walkers out of key service, for example one
whose memories fail a check, while the block goes on classifying on the
others. The change is made as a functional ECO on the routed database of
the top of release 1.0. The descriptions above hold for release 1.1 except
where this section differs, and their figures are those of release 1.0.

What changed
~~~~~~~~~~~~

- The configuration decoder decodes opcode 5, holds the key mask in six
  registers, which reset sets, and queues the command's response.
- The dispatcher gates its key requests and its key-credit flag with the
  mask. Reads keep the plain credits.
- The epoch tracker, the result merge and the spine stage are unchanged.
- The walker and its views are those of release 1.0 (w-signoff-6), and
  serve both releases of the top.
- The top keeps its ports, pins, pin order, outline and clock tree, and its
  released cells keep their places. The ECO removes the cells that the
  change retires, places the new cells in a window around the decoder and
  dispatcher from which it has taken the fill, fills the window again and
  routes only the nets that it has touched.
- The new flops hang on a leaf of the top's register tree below the row-1
  tap, not on a walker's delay line.

The RTL, testbench and scripts of release 1.0 are unchanged, so its build is
too. The RTL and testbench changes are patches in ``eco/``, which make
applies to a copy under ``build/eco/``. ``make signoff`` then builds the 1.1
top from the released top's final database, signs it off with its own
configuration (``signoff/sukhona_fc_eco.toml``), which holds the top's
limits, and runs the project's own checks on it (``eco-sinks``,
``eco-scan-shift``, ``eco-four-state``, ``eco-flat-timing``,
``eco-ir-total``, ``eco-targets``, ``eco-views`` and
``eco-views-compare``). ``make views`` and ``make eco-views`` write the hand-off views of the
1.1 top into ``build/eco/views/``, to be used with the walker's views of
release 1.0.

Mask command for software
~~~~~~~~~~~~~~~~~~~~~~~~~

The command is one configuration flit with tag ``16'hFFFF``, opcode 5 in
bits 111:108, its sequence number in bits 71:64 and the key mask in bits
5:0. Bit ``w`` set lets walker ``w`` take keys, and reset sets all six. The
block returns one response with opcode 5, with status 0 once every key taken
after the command sees the mask, or status 2 for a mask of zero, which
leaves the mask as it was.

A masked walker takes no new key, but it still takes every broadcast write
and answers reads, so its copy of the tree stays current and can be read
back while it is out of service. Keys already dispatched to it finish,
return their results and count in their epoch, so a masked walker never
holds up a ``swap`` or ``retired`` write. A mask write with the walker's bit
set puts it back, and the tree need not be loaded again.

Release 1.0 answered opcode 5 with status 1 (bad opcode) and kept every
walker in key service. A mask write of all six bits changes nothing on
either release, so its status tells software which release it drives.

With trees eight deep the block sustains 750 M lookups/s with all six
walkers enabled and 625 M lookups/s with one masked, because the node read
port of each enabled walker binds. The exact rules are in the Sukhona-FC
interface document, sections Walker mask write and Dispatch and order.

Scan chains after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO adds 6 flops to the top and stitches them one to a segment, into
the shortest segments first. The four segments of 366 flops (chains 3, 4, 9
and 10) grow to 367, and those of chains 0 and 2 grow from 367 to 368. The
chains then hold 25,664 flops, 4,406 of them in the top, and are 2,138 to
2,139 flops long, so a full load takes 2,139 shift cycles. A chain that has
grown by one flop changes its inversion at ``scan_out``, and chains 0, 1, 2,
3, 5, 7, 9 and 11 are now inverted (odd length), chains 4, 6, 8 and 10 not. The
lengths and inversions come from ``scripts/scan_chains.py`` on the ECO's
final netlist, and ``make eco-scan-shift`` shifts every chain against them.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.1 come from run s-4 (release commit
afcdcb7), whose ECO top equals that of run e-signoff-1. Those of release 1.0
are from run s-3, as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - sign-off of the top
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - cells added and removed by the ECO
     -
     - 218 added, 135 removed
   * - ECO window
     -
     - 203.4 to 241.2 um in x, 0 to 93.4 um in y
   * - fill cells taken out of the window
     -
     - 13,706, refilled after the repair
   * - nets routed again
     -
     - 634 (430 touched by the edits and the hook-up)
   * - top cells placed
     - 20,844
     - 20,927
   * - top setup, ``func``, SS
     - +146.3 ps
     - +140.5 ps
   * - top hold, FF
     - +10.0 ps
     - +10.0 ps
   * - top setup, ``shift``, SS
     - +4,895 ps
     - +4,892 ps
   * - flat timing, setup at SS and hold at FF
     - +96.6 ps, +10.0 ps
     - +96.6 ps, +10.0 ps
   * - new flops' clock against the credit counters, SS and FF
     -
     - -1.9 to +3.6 ps (SS), -1.9 to +2.5 ps (FF)
   * - static IR drop of the top, ``VDD`` and ``VSS``
     - 1.452%, 1.416%
     - 1.452%, 1.416%
   * - IR drop of both levels, ``VDD``
     - 1.819%
     - 1.819%
   * - sustained lookups, all six walkers enabled
     - 750 M/s
     - 750 M/s
   * - sustained lookups, one walker masked
     -
     - 625 M/s
   * - idle lookup latency, far row and rows 1 and 2
     - 42, 40 cycles
     - 42, 40 cycles
   * - block power, SS, workload
     - 623.0 mW
     - 623.0 mW

Every timing figure that passes through a walker stays an estimate, as
section Estimates gives.

Release 1.2 hand-off, the 1.1 GHz grade
---------------------------------------

Release 1.2 is a second speed grade of the block for a 1.1 GHz receive
pipeline: the function of release 1.1, with the same ports, pin order,
outline, partitions, SRAMs, scan structure and bump pitch, implemented
again at a period of 909 ps. Its levels are ``walker_1100`` and
``sukhona_fc_1100``. The descriptions above hold for the grade except
where this section differs. The 1.0 GHz grade is unchanged and stays the
one to use at 1.0 GHz. The grade's top as handed off in releases 1.2 to
1.4 and as this tree builds it differ after the clock tree (section The
1.1 GHz top at its own clock).

Views
~~~~~

``make views`` writes the grade's hand-off views into
``build/views_1100/walker/`` and ``build/views_1100/sukhona_fc/``, beside
those of the 1.0 grade in ``build/views/`` and the 1.1 top in
``build/eco/views/``. They are the same set as for release 1.0 (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode and
corner). The grade's top must be used with the grade's walker views, never
with those of 1.0, since the walker's port budgets, cells and clock
insertion differ. The macro map of ``doc/macro_map.rst`` serves both
grades, and ``make macro-map-check GRADE=1100`` compares it with the
grade's layouts.

Clock and port timing
~~~~~~~~~~~~~~~~~~~~~

``clk`` has a period of 909 ps in mode ``func`` and 10 ns in ``shift``, with
30 ps of setup and 8 ps of hold uncertainty. The neighbours' delays at the
top pins stay 400 ps in and 450 ps out in ``func``, since they are the
parser's and the action stage's own paths, so the block keeps 479 ps for an
input path and 429 ps for an output path after the uncertainty. In
``shift`` they are 40% and 45% of the period, as in 1.0. The top's tree
reaches its registers 571.2 ps after ``clk`` at SS and 364.5 ps at FF, and
the walker's insertion delay, which its views give, is 300.8 ps at SS and
195.2 ps at FF. The walker's port budgets of the grade are in the walker
port note, section Port budgets of the 1.1 GHz grade: 620 ps in and 655 ps
out at SS, from the spine of the grade's top.

Power and supply
~~~~~~~~~~~~~~~~

The bump map and its 40 um pitch are those of release 1.0. The grade's M8
straps are 2 um wide at 6 um for each net, and its M9 straps, the supply
pins, 2 um wide at the same 8 um pitch, so that every bump still sits on a
strap of its own net. The block draws 686.8 mW at SS in the workload, of it
112.9 mW in each walker, with the SRAMs at 4.4 and 6.6 mW at full read rate.

Scan chains
~~~~~~~~~~~

The grade has the chains of the 1.1 top: 12 chains of 2,138 to 2,140
flops, 25,664 flops in all, 4,406 of them in the top. Chains 1, 2, 3, 5, 9
and 11 are inverted at ``scan_out`` and the others not, so a full load
takes 2,140 shift cycles. The lengths and inversions come from
``scripts/scan_chains.py`` on the grade's final netlists, and
``make top-scan-shift GRADE=1100`` shifts every chain against them.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The grade's figures come from its sign-off runs w1100-signoff-3 and
t1100-signoff-2 and the own checks on their layouts. They are set beside
those of the 1.0 grade's release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade, release 1.1
     - 1.1 GHz grade, release 1.2
   * - sign-off of the walker and the top
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - walker setup, ``func``, SS
     - +49.2 ps
     - +68.6 ps
   * - walker hold, FF
     - +12.5 ps
     - +13.6 ps
   * - top setup, ``func``, SS
     - +140.5 ps
     - +79.7 ps
   * - top hold, FF
     - +10.0 ps
     - +10.1 ps
   * - top setup, ``shift``, SS
     - +4,892 ps
     - +4,911 ps
   * - flat timing, setup at SS and hold at FF
     - +96.6 ps, +10.0 ps
     - +77.4 ps, +10.1 ps
   * - flat timing across the walker pins, setup at SS and hold at FF
     - +224.3 ps, +29.4 ps
     - +108.4 ps, +33.5 ps
   * - static IR drop of the walker and the top, ``VDD``
     - 0.367%, 1.452%
     - 0.392%, 1.276%
   * - IR drop of both levels, ``VDD`` and ``VSS``
     - 1.819%
     - 1.668%, 1.667%
   * - sustained lookups, all six walkers, one walker masked
     - 750 M/s, 625 M/s
     - 825 M/s, 687.5 M/s
   * - idle lookup latency, far row
     - 42 cycles
     - 42 cycles
   * - cells placed, walker and top
     - 18,799 and 20,927
     - 19,508 and 20,968
   * - SLVT share, walker, top and block
     - 3.3%, 0.6%, 2.9%
     - 6.7%, 0.5%, 5.8%
   * - block power, SS, workload
     - 623.0 mW
     - 686.8 mW

Every timing figure that passes through a walker stays an estimate, as
section Estimates gives.

Release 1.3 hand-off, spare cells in the 1.1 GHz grade
------------------------------------------------------

Release 1.3 is the 1.1 GHz grade of release 1.2 with spare cells at both
levels, as the base for changes made in the metal layers alone. Ports, pin
order, outlines, floorplans, power grid, clock structure and the function
are those of release 1.2, and the descriptions of release 1.2 above hold
except where this section differs. The grade's views in
``build/views_1100/`` are written from the layouts with spares.

Spare clusters
~~~~~~~~~~~~~~

Every cluster holds the same 16 LVT cells and two ties, as
``flow/spare_cluster.csv`` lists them:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``inv``
     - INVx1
     - 2
   * - ``nand2``
     - NAND2x1
     - 2
   * - ``nor2``
     - NOR2x1
     - 2
   * - ``and2``, ``or2``
     - AND2x2, OR2x2
     - 1 each
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
   * - ``xor2``
     - XOR2x1
     - 1
   * - ``buf``
     - BUFx4
     - 1
   * - ``flop``
     - SDFHx1, the design's scan flop
     - 2
   * - ``tie_lo``, ``tie_hi``
     - TIELOx1, TIEHIx1
     - 1 each

Cell ``n`` of a kind in cluster ``cc`` is ``spare_c<cc>_<kind>_<n>``
(``spare_c07_nand2_1``), and its ties are ``spare_c<cc>_tie_lo`` and
``spare_c<cc>_tie_hi``. The inputs of the NAND2 and AND2 cells are on the
high tie (net ``spare_c<cc>_net_hi``), all other gate inputs on the low tie
(``spare_c<cc>_net_lo``), and gate outputs are open. Gates, ties and tie
nets carry ``dont_touch`` in the database. The flops are on the ungated
``clk`` net of their level's tree, with D on the low tie, SE on
``scan_en`` and SI and QN in a scan chain like any flop.

``doc/spare_map.rst`` gives each cluster's region and its planned and
placed centre. The walker has 42 clusters: three in each rule channel,
one in each node channel, and a lattice over the band between the node
band and the rule array, the strip west of the rule array and the node
band west of the node SRAMs, so that every standard cell lies within
17.6 um of a cluster centre. The top has 68 clusters in the south region,
around the decoder and the dispatcher, and two beside each walker row in
the spine, and none in the channels between walkers.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change on this base keeps every cell where it is and changes only the
routing layers and their vias:

- Layers that may change are V1 to V5 and M2 to M6 in the walker, V1 to
  V6 and M2 to M7 in the top. Signals stop at M6 in the walker and at M7 in
  the top, so V6 in the walker and V7 in the top carry only the supply
  grid and stay with it. The cells' own layers, M1 and everything below it,
  stay, as do the supply grid, the walker's pins on M4 and the top's pins
  on M5.
- Only spare cells are used, by name from the spare map. A used gate is
  taken off its tie net on the inputs that the change needs, and its output
  is connected to the new load. Inputs that the change does not need stay
  tied. The ``dont_touch`` of the used cell and of its cluster's tie nets
  must be cleared for the edit and set again afterwards.
- A spare flop is used by moving its D from the low tie to the new logic
  and taking its QN, which still drives the next flop's SI, so the flop
  stays in its chain and the chain's length and inversion do not change.
  Its clock and SE stay as they are. SDFHx1 has no Q, so a true output
  costs a spare inverter.
- Hold and slew on the new nets can be repaired with the cluster's BUFx4
  and inverters only. Repair that sizes or adds cells is not a metal-only
  change.
- The changed nets are routed in a scratch session from the DEF, in which
  every other net, clock nets included, is held as special wiring, and
  their wiring is spliced into the edited DEF. Incremental routing on the
  routed database moves neighbouring nets and clock trunks, whatever their
  wire type. Release 1.4 does this with ``eco/mask_read/held_nets.py``.
- The change is signed off with the grade's limits and a ``[frozen]``
  table that keeps ports, pins, pin order, outline, placement, base layers
  and the clock tree, with no cell added, removed, resized or moved, and
  every other net's wiring is compared with the base's DEF. Its frozen
  layers can hold M1 only with the change's own nets excepted by name,
  because the check counts each new VIA12 of a rewired pin, whose M1
  landing lies inside the pin, as M1 wiring of its net. The GDS layer
  comparison then holds the M1 mask of the whole block.

Clock, scan and power with spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops are sinks of the walker's tree, so the walker's insertion
delay at its port registers is 326.3 ps at SS and 209.2 ps at FF (release
1.2: 300.8 and 195.2 ps), and its views give these figures. The top's delay
lines were solved again for them, and the top's tree reaches its registers
575.6 ps after ``clk`` at SS and 365.4 ps at FF. The walker's port budgets
stay 620 ps in and 655 ps out.

The block has 12 chains of 2,192 to 2,194 flops, 26,316 flops in all, of
which 652 are spare flops (84 in each walker, 148 in the top). Chains 1, 2,
5, 6, 9 and 10 are inverted at ``scan_out`` and the others not, so a full
load takes 2,194 shift cycles. A metal-only change that uses spare flops
keeps these lengths and inversions. The block draws 689.1 mW at SS in the
workload, 113.2 mW of it in each walker.

Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The figures come from the sign-off runs w1300-signoff-2 and t1300-signoff-2
and the own checks on their layouts, which release run s-6 repeated exactly,
beside those of release 1.2 (``runs/spares_1100.rst`` gives more).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - walker setup, ``func`` SS, and hold, FF
     - +68.6 ps, +13.6 ps
     - +59.7 ps, +14.0 ps
   * - top setup, ``func`` SS, and hold, FF
     - +79.7 ps, +10.1 ps
     - +44.8 ps, +9.9 ps
   * - IR drop of both levels, ``VDD`` and ``VSS``
     - 1.668%, 1.667%
     - 1.699%, 1.675%
   * - cells placed, walker and top
     - 19,508 and 20,968
     - 20,803 and 22,813
   * - spare clusters and cells, walker and top
     - none
     - 42 and 756, 74 and 1,332
   * - largest distance from a walker cell to a cluster
     -
     - 17.6 um

Release 1.4 hand-off, the key mask read
---------------------------------------

Release 1.4 is release 1.3's 1.1 GHz top with the key mask read added by a
change in the metal layers alone. The walker of release 1.3 and the 1.0 GHz
grade do not change. Ports, pin order, outline, cells and their places,
the clock tree and the supply grid are those of release 1.3, and its
descriptions above hold except where this section differs.

The command
~~~~~~~~~~~

Opcode 6 is the key mask read, one flit. It returns its sequence number,
status 0, opcode 6 and the key mask in data bits 5:0, with data bits 31:6
zero. It is handled exactly as a bad opcode: in order at the head, waiting
while the response queue is full, taking no context and leaving the
pointer and a pending low flit as they are. It returns the mask in force
when it is taken, so a mask write taken before it is seen. Releases 1.0 to
1.3 answer opcode 6 with status 1, and opcodes 0 and 7 to 15 stay bad.
The Sukhona-FC interface document gives the details. Throughput, latency and the node
loop are those of release 1.3.

Views
~~~~~

The changed top's views are written from its final database into
``build/views_mask_read/`` by ``make mask-read-views``: netlist, SPEF, SDC
for both modes, Liberty at three corners, LEF and GDS. The walker's views
in that folder are release 1.3's. Release 1.3's top views must not be used
with release 1.4's GDS, since chip-level LVS would fail on the rewired
spares.

Used spares and changed masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change uses 48 spares of the top's south clusters c00 to c14: 14 AND2,
13 OR2, six NOR2, four AOI22, four OAI22, three OAI21, two NAND2 and two
INV. No spare flop and no BUFx4 is used. ``doc/spare_map.rst`` names each
with its output net. Used spares stay ``dont_touch``, and their unused
cluster mates stay tied.

The masks to make again are those of M2, V1, V2, M3, V3, M4, V4, M5, V5
and M6, ten layers, all changes within the south region (x 209 to 236 um,
y 0.6 to 32.4 um). M1 and every base layer, M7, V6 and the supply layers
V7 to V9, M8 and M9 are release 1.3's. The walker's GDS inside the top is
release 1.3's.

Figures of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

From the sign-off of the changed top in release run s-8, whose layout and
figures equal those of run t1400-signoff-2, and the own checks on its layout, beside release 1.3's (``runs/mask_read_1400.rst``
gives more):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - top setup, ``func`` SS, and hold, FF
     - +44.8 ps, +9.9 ps
     - +41.2 ps, +9.9 ps
   * - flat timing, setup SS and hold FF
     - +44.0 ps, +9.9 ps
     - +40.8 ps, +9.9 ps
   * - spine at the walker pins, SS in and out, FF minimum
     - 504.0, 581.6, 21.4 ps
     - 505.2, 580.7, 22.2 ps
   * - IR drop of both levels, ``VDD`` and ``VSS``
     - 1.699%, 1.675%
     - 1.699%, 1.675%
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets routed again
     -
     - 140, the change's own list
   * - block power, SS, workload
     - 689.1 mW
     - 689.1 mW

The changed top is signed off with M1 frozen for every net but those of
its own nets whose VIA12s changed, 132 on the handed-off base and 136 on
the top laid out at its own clock
(``signoff/sukhona_fc_1100_eco_frozen.toml``), and its GDS equals release 1.3's on M1 and every layer outside the ten
changed masks.

The 1.1 GHz top at its own clock
--------------------------------

The 1.1 GHz top of releases 1.2 to 1.4 as handed off was repaired from the
clock tree on against a 1000 ps clock, and its closure at 909 ps rests on
its sign-off, whose figures stand. Commit e0e2a49 builds those releases,
and releases 1.2 and 1.3 rebuilt there equal their checksums. From commit d219721 on, every stage of the grade's top repairs at
909 ps, so the top that ``make`` builds is a new layout from the clock tree
on: the same netlist, floorplan and placement, but other tree and repair
cells and other wiring. Its ports, pin order, outline, power grid, clock
structure, spare clusters and walker are those of release 1.3, and the
descriptions of releases 1.3 and 1.4 above hold for it.

- A chip that already holds release 1.3's masks takes release 1.4's
  metal-only change from commit e0e2a49, since the change fits only the
  masks it was made for.
- A new chip takes the top that this tree builds, with release 1.4's
  change made on it in the same way (the same 48 spares and 140 nets, 136
  of them excepted on M1). Its views come from ``make views`` and ``make
  mask-read-views`` as before.
- Views of the handed-off releases must not be mixed with those of this
  tree, because the netlists differ in the tree's and the repair's cells.

From release run s-11, beside the handed-off figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Handed off
     - This tree
   * - top setup, ``func`` SS, and hold, FF, release 1.3
     - +44.8 ps, +9.9 ps
     - +130.7 ps, +9.7 ps
   * - top setup, ``func`` SS, and hold, FF, release 1.4
     - +41.2 ps, +9.9 ps
     - +26.9 ps, +9.7 ps
   * - flat timing, setup SS and hold FF, release 1.4
     - +40.8 ps, +9.9 ps
     - +26.8 ps, +9.7 ps
   * - spine at the walker pins, SS in and out, FF minimum, release 1.4
     - 505.2, 580.7, 22.2 ps
     - 515.3, 551.3, 20.5 ps
   * - IR drop of both levels, ``VDD`` and ``VSS``
     - 1.699%, 1.675%
     - 1.699%, 1.675%
   * - cells placed in the top
     - 22,813
     - 22,591
   * - block power, SS, workload
     - 689.1 mW
     - 689.1 mW

The changed top's worst setup path is the opcode 6 decode from the rx
head's tag bits into the response queue, through the spares of clusters
c10, c09 and c07, with +26.9 ps at SS.
