Walker floorplan
================

The walker is one hardened block, placed six times at the top. In its master
orientation all signal pins sit on the west edge, which faces the spine. The
twelve SRAMs close the north and south edges, and the logic lies between
them and the pins. The outline is 190.458 by 170.370 um (631 rows), the core
is the whole die, and signals use M1 to M6.

Macros
------

The rule memory lies in the north as two groups of four ``fakeram7_64x256``,
one group for each half row. Rules 0 and 1 (the low 256 bits, wide half 0)
are in the west group and rules 2 and 3 in the east group. Each group is a
pair of columns, the west one mirrored (MY) and the east one in R0, so that
the pins of both columns face the channel between them. That channel holds
the half's 4:1 deep-bank mux, its part of the rule register and its two
comparators. The deep banks 0 and 1 form the west column and banks 2 and 3
the east column, with the lower bank of each pair at the south. The array is
flush with the north and east edges.

The node memory lies in the south as two mirrored pairs of
``fakeram_256x64``, one pair for each wide half, with deep bank 0 in MY
west of the channel and deep bank 1 in R0 east of it. The channel holds that
half's 2:1 mux. The band is flush with the south and east edges.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - West edge (um)
     - South edge (um)
     - Orientation
   * - rule, half 0, banks 0 and 1
     - 20.458
     - 76.752 and 123.552
     - MY
   * - rule, half 0, banks 2 and 3
     - 72.208
     - 76.752 and 123.552
     - R0
   * - rule, half 1, banks 0 and 1
     - 105.458
     - 76.752 and 123.552
     - MY
   * - rule, half 1, banks 2 and 3
     - 157.208
     - 76.752 and 123.552
     - R0
   * - node, half 0, bank 0 and bank 1
     - 86.578 and 121.798
     - 0
     - MY and R0
   * - node, half 1, bank 0 and bank 1
     - 138.518 and 173.738
     - 0
     - MY and R0

Every channel between facing macros is 18.5 um. After the 2 um halo on
each side its rows are 14.5 um long, which is over the 14 um below which
rows beside a macro get no tap cells. The backs of the two rule groups abut,
and so do the backs of the two node pairs, so no short rows appear there.
The strip west of the rule array is 20.5 um wide and its rows are 18.5 um.
Between the node band (top at 42 um) and the rule array (bottom at
76.8 um) a full-width band of 34.8 um takes the node register, the cut
logic, the context store, the write port and the result register. The
floorplan script finds each SRAM by its master and reads its deep and wide
bank from the instance path (``d0`` and ``w1`` in ``u_rule_bank_d0_w1``),
so it needs no list of names.

The SRAM pins are on M4, so each SRAM sits on the M4 track grid (a south
edge on a multiple of 0.048 um).

Pins
----

The 238 signal pins are on M4 at the west edge, spread evenly from 2 um
above the south corner to 2 um below the north corner, about 0.70 um apart.
From south to north they follow the order below, each bus from bit 0 up.
Requests enter at the south half, next to the context store and the node
loop, and responses leave at the north half, next to the rule stage.

.. list-table::
   :header-rows: 1

   * - Order
     - Pins
   * - 1 to 3
     - ``clk``, ``rst_n``, ``req_valid``
   * - 4 to 163
     - ``req_kind``, ``req_addr``, ``req_word``, ``req_epoch``, ``req_tag``,
       ``req_data``
   * - 164 to 229
     - ``resp_valid``, ``resp_data``, ``resp_init_done``
   * - 230 to 238
     - ``scan_en``, ``scan_in``, ``scan_out``

The top mirrors the west column of walkers (MY), which keeps this order from
south to north in both columns.

Outline and aspect
------------------

Utilisation is counted as the sign-off report counts it: standard cells
after the scan swap, taps and macros, over the core, at the start of
placement. The target is 53%. The first synthesis of the walker at
``CONTEXTS`` 8 (10,033 cells, 2,882 of them registers) gave the figures
below.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells with scan flops, at placement start
     - 1,819
   * - taps and end caps
     - 117
   * - 4 ``fakeram_256x64`` and 8 ``fakeram7_64x256``
     - 15,258
   * - sum
     - 17,194
   * - core at 53%
     - 32,440

The aspect comes from the top. It places the walkers in two columns of three
beside a 40 um spine, with 10 um channels between the rows, at the south and
north edges and at the west and east die edges. For a walker of width W and
height H the top measures

- width 2W + 40 + 2 x 10 = 2W + 60,
- height 3H + 4 x 10 = 3H + 40.

A width to height of 4:5 gives 5(2W + 60) = 4(3H + 40), so W = 1.2H - 14.
With WH = 32,440 um2 this gives H = 170.4 um and W = 190.5 um. The height is
rounded up to a whole row (631 rows of 0.27 um, 170.370 um) and the width
then follows to a whole site (190.458 um). The top comes out at 440.9 by
551.1 um, a ratio of 0.800. The measured utilisation at placement start is
53.0%. The standard cells fill only about a tenth of the free area, which
leaves room for the 512-bit rule buses and the hold buffers in front of the
SRAMs.

The outline was set from this synthesis. The floorplan script recomputes it
from any netlist (its ``size`` command), and the outline is changed only
when a new synthesis moves utilisation out of 52% to 54%.

Port budgets
------------

The walker's limits give no port budgets, so they are derived here from the
top's spine wiring. Every walker input and output is registered at the pin
edge, and the top clocks its dispatch, spine and merge registers together
with the walker's port registers. Budgets therefore count from the mean
clock arrival at the walker's registers.

Inputs come from the top's dispatch register for rows 1 and 2 and from the
spine register at the height of row 2 for row 3. Either path crosses up to
about 200 um of wire. Outputs go to the merge FIFOs at the south end of the
spine, or to the spine register for row 3, across the same distance. We
timed the pieces at SS, 0.63 V, 100 C with the LVT library and the
platform's wire figures for M4 (20 ohm and 0.19 fF per um).

.. list-table::
   :header-rows: 1

   * - Piece of the outside path
     - Input (ps)
     - Output (ps)
   * - clock to output of the top's register (``DFFHQNx2``)
     - 67
     -
   * - two 100 um stages, each a ``BUFx4`` into 19 fF (62 each)
     - 124
     - 124
   * - distributed wire delay of the two stages (15 each)
     - 30
     - 30
   * - merge FIFO write enable mux and the top's setup time
     -
     - 60
   * - sum, with the 5% late derate
     - 232
     - 225
   * - budget
     - 350
     - 350

The margin of about 120 ps covers the branches of the shared request bus to
the other walkers of a row pair, detours round the walker corners and
repeater placement in the spine. Inside the walker the input register then
has 1000 - 350 - 30 = 620 ps from the pin, and the output register 620 ps to
the pin, which is far more than a port buffer needs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay, min and max (ps)
     - Driver and load
   * - all inputs but ``clk``
     - 20 and 350
     - ``BUFx4_ASAP7_75t_L``
   * - all outputs
     - 0 and 350
     - 10 fF
   * - ``clk``
     - clock
     - ``BUFx4_ASAP7_75t_L``

The minimum input delay of 20 ps is the clock to output of the top's
register at the fast corner with no wire. The minimum output delay of 0 ps
takes the top's capture register as needing no hold beyond its clock edge,
with no wire delay to help. The load of 10 fF is a repeater input and up to
50 um of wire to it. The same budgets hold in both modes, since the wires do
not change with the clock.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch for each net (um)
   * - M1, M2
     - rails on every row edge
     - 0.018
     - 0.54
   * - M5
     - vertical straps, also over the SRAMs
     - 0.12
     - 5.4
   * - M6
     - horizontal straps, the walker's supply pins
     - 0.288
     - 5.4

The M2 rails join the M5 straps through stacked vias, and M5 joins M6 at
every crossing. Over each SRAM the M5 straps drop onto its M4 rails, so a
``fakeram7_64x256`` (33.25 um wide) takes six straps of each net and a
``fakeram_256x64`` (16.72 um wide) three. The top joins the M6 straps from
its M7 straps. The walker's share of the static drop is 0.5% (3.2 mV at
0.63 V), for 64 mW of SRAM power at full read rate and an estimated 25 to
40 mW of logic.

The kit's rules need a set via cut pitch only between M6 and M7 and between
M8 and M9, which the top builds. The walker's own vias use the default
arrays.

Scan
----

Synthesis maps every register to a ``DFFHQN`` flop, whose scan twin
``SDFH`` has the same QN output, so the swap after the floorplan replaces
each flop by the twin of the same drive and threshold, keeps its name and its
D and QN nets, and ties SE to ``scan_en``. The flops with a Q output, the
flops with set and reset and the latches have no twin and are barred from
synthesis. The clock gates come from the RTL with SE on ``scan_en``.

After the first global placement the flops are cut by height into four
bands of equal count, one chain a band. In each band the chain runs east
through the lower half and back west through the upper half, sweeping up and
down strips 8 um wide, so that it starts and ends near the scan pins on the
west edge. ``scan_in[i]`` feeds chain i, and a buffer from its last flop
drives ``scan_out[i]`` in place of the RTL's tie. Since every link goes from
QN to SI, the chain inverts at each flop, which the shift test must allow
for. The four chains hold 723, 724, 723 and 724 flops. The flow's constraints
leave ``scan_en`` free, so placement builds its buffer tree at the
functional clock, and the stitch splits any net that still drives more than
48 SE pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis, ``CONTEXTS`` 8
     - 10,151, of them 2,894 registers
   * - cells after placement, without taps
     - 12,235
   * - SLVT share after placement
     - 0.1%
   * - utilisation at placement start
     - 53.0%
   * - setup slack, placed, SS, ``func``
     - +100 ps
   * - setup slack, placed, SS, ``shift``
     - +9,100 ps

The slacks are from placement with ideal clocks and estimated wires, and
rest on the typical-only SRAM views with their 10% derate, so they are
estimates. Clock tree synthesis, hold repair, routing and the static drop
have not been run on this floorplan yet.
