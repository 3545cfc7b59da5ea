Walker floorplan
================

The walker is one hardened block, placed six times at the top. In its master
orientation all signal pins sit on the west edge, which faces the spine. The
twelve SRAMs close the north and south edges, and the logic lies between
them and the pins. The outline is 192.726 by 172.260 um (638 rows), the core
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
     - 22.726
     - 78.624 and 125.424
     - MY
   * - rule, half 0, banks 2 and 3
     - 74.476
     - 78.624 and 125.424
     - R0
   * - rule, half 1, banks 0 and 1
     - 107.726
     - 78.624 and 125.424
     - MY
   * - rule, half 1, banks 2 and 3
     - 159.476
     - 78.624 and 125.424
     - R0
   * - node, half 0, bank 0 and bank 1
     - 88.846 and 124.066
     - 0
     - MY and R0
   * - node, half 1, bank 0 and bank 1
     - 140.786 and 176.006
     - 0
     - MY and R0

Every channel between facing macros is 18.5 um. After the 2 um halo on
each side its rows are 14.5 um long, which is over the 14 um below which
rows beside a macro get no tap cells. The backs of the two rule groups abut,
and so do the backs of the two node pairs, so no short rows appear there.
The strip west of the rule array is 22.7 um wide and its rows are 20.7 um.
Between the node band (top at 42 um) and the rule array (bottom at
78.6 um) a full-width band of 36.6 um takes the node register, the cut
logic, the context store and the write port. The port registers stand in
a band of their own along the west edge, described below. The
floorplan script finds each SRAM by its master and reads its deep and wide
bank from the instance path (``d0`` and ``w1`` in ``u_rule_bank_d0_w1``),
so it needs no list of names.

The SRAM pins are on M4, so each SRAM sits on the M4 track grid (a south
edge on a multiple of 0.048 um).

Pins
----

The 238 signal pins are on M4 at the west edge, spread evenly from 2 um
above the south corner to 2 um below the north corner, about 0.71 um apart.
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

Port registers
--------------

Every walker input and output is registered at the pin edge, so the wire
from a pin to its register should be short. The port registers are placed
with the floorplan, after the taps and the power grid, and fixed before
global placement, so that the placer builds the logic behind them instead
of drawing them inwards. A script finds them from the port nets, following
buffers and inverters, and needs no names:

- input registers: every register that takes ``rst_n`` or a ``req_`` field
  on D (162),
- output registers: every register that drives a ``resp_`` pin, through
  the inverter after its QN (64). ``resp_data[43:42]`` are tied to zero and
  have none.

The clock, ``scan_en`` and the scan pins reach no D pin and no register, so
they drop out. Each register goes into the free row nearest to its pin,
from the first site past the end cap, inside a band 6 um wide along the
west edge (``PORT_REGISTER_BAND``). With one pin every 2.6 rows, each
register lands in its pin's own row or the next one. The port buffer that
placement adds at each pin sits between the pin and the register.

The wire that the ports no longer carry moves inside. The four compares and
the priority pick now reach the result register at the west edge, and the
input registers feed the context store from there. Both fit in the cycle
after repair (see Results). CI checks that every port register lies within
6 um of the west edge and of its pin's height.

Outline and aspect
------------------

Utilisation is counted as the sign-off report counts it: standard cells
after the scan swap, taps and macros, over the core, at the start of
placement. The target is 53%. The synthesis of the walker at
``CONTEXTS`` 12 (12,109 cells, 3,543 of them registers) gave the figures
below.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells with scan flops, at placement start
     - 2,214
   * - taps and end caps
     - 120
   * - 4 ``fakeram_256x64`` and 8 ``fakeram7_64x256``
     - 15,258
   * - sum
     - 17,592
   * - core at 53%
     - 33,192

The aspect comes from the top. It places the walkers in two columns of three
beside a 40 um spine, with 10 um channels between the rows, at the south and
north edges and at the west and east die edges. For a walker of width W and
height H the top measures

- width 2W + 40 + 2 x 10 = 2W + 60,
- height 3H + 4 x 10 = 3H + 40.

A width to height of 4:5 gives 5(2W + 60) = 4(3H + 40), so W = 1.2H - 14.
With WH = 33,192 um2 this gives H = 172.25 um and W = 192.7 um. The height
is rounded up to a whole row (638 rows of 0.27 um, 172.260 um) and the width
then follows to a whole site (192.726 um). The top comes out at 445.5 by
556.8 um, a ratio of 0.800. The measured utilisation at placement start is
53.0%. The standard cells fill only about 13% of the free area, which
leaves room for the 512-bit rule buses and the hold buffers in front of the
SRAMs.

The outline was set from this synthesis. The floorplan script recomputes it
from any netlist (its ``size`` command), and the outline is changed only
when a new synthesis moves utilisation out of 52% to 54%.

Port budgets
------------

The walker's limits give no port budgets, so they are set here from what
the walker needs behind its pins and what the top spends on its spine
wiring. Budgets count from the mean clock arrival at the registers, since
the top clocks its dispatch, spine and merge registers together with the
walker's port registers.

With the port registers at the pins, the walker needs only the port buffer
and the register on either side. In its slow-corner timing model a request
pin needs 46 ps to the setup of its register (``BUFx4`` driver), and a
response pin follows the clock by 77 ps into 10 fF. We give the walker
280 ps on each side, and the top the rest of the cycle:

- input delay 1000 - 280 = 720 ps,
- output delay 720 ps in the same way.

The share is set by the request inputs once the tree is built, because
their setup and hold must fit into one window. Between the maximum input
delay and the minimum of 20 ps the window must hold the register's setup
and hold (17 and 8 ps), both uncertainties (30 and 8 ps) and the 5% derate
of the walker's tree of about 300 ps on each side of both checks (about
30 ps a check). The reference register of the budget is the one nearest the
mean arrival, and most registers are context registers behind clock gates,
which the timer puts about 50 ps after the ungated port registers at SS, so
the port registers capture early. Hold at the fast corner then needs hold
buffers at every request input, about 80 ps of them at SS, and these come
out of the setup side of the same window.

Shares of 100 to 160 ps missed one side or the other (runs w-cts-1,
w-signoff-1 and w-signoff-2). A share of 180 ps passed at w-signoff-4, but
with 0.3 ps of setup at the request pins, while the top kept 187 ps of
setup against the walker's model (t-signoff-2) and the flat crossing from
the dispatch register to the walker's request registers kept 243 ps (run
s-1, flat timing at SS). The top's wiring to a request pin therefore uses
about 820 - 243 = 577 ps of its budget. We move 100 ps to the walker, which
leaves the top about 140 ps of its 720 ps and the walker about 100 ps at
its request pins at SS. The walker's hold margin at the flow's last repair
rises from 8 to 12 ps, because hold inside a block reads 4 to 6 ps worse in
flat timing than alone, and the extra hold buffers come out of the new
share.

The minimum input delay stays at 20 ps. Flat timing at FF read 28 ps of
hold from the top's spine registers into the walker request registers
(run s-1), so the top delivers its data at least that much later than the
walker's own check assumes, and the walker keeps that as margin.

The top's placed timing (SS, ideal clocks, wires from placement) was first
fitted to shares of 870 ps. Inputs come from the top's dispatch register for
rows 1 and 2 and from the spine register at the height of row 2 for row 3,
across up to about 200 um of wire. Outputs go to the merge FIFOs at the south end of the
spine, or to the spine register for row 3. The far cases are the row-2
walkers.

.. list-table::
   :header-rows: 1

   * - Path at the top
     - Top (ps)
     - Walker model (ps)
     - Sum with uncertainty (ps)
   * - dispatch register to a row-2 ``req_data`` pin
     - 853
     - 61 setup at the 300 ps slew that arrives
     - 944
   * - row-2 ``resp_valid`` pin to its merge FIFO, with setup
     - 643
     - 81 clock to output into 20 fF
     - 754

The request path used 853 ps there with ideal clocks, and the routed top
meets it against the walker's model with room to spare. The spine wire alone
needs far less.
Two ``BUFx4`` stages of 100 um each take about 230 ps at SS, 0.63 V,
100 C. The placed top spends more, because one dispatch register drives
the shared request bus to four walkers and the spine register, and its
repair stops once a path meets. The model's setup grows with the input
slew, to about 80 ps at the end of its table (320 ps), which is still within
the walker's 280 ps.

``scan_en`` reaches every flop's SE and the SRAM enables through a buffer
tree, which the flow's constraints time at the functional clock. A 280 ps
share is out of its reach and would stop the repair, so ``scan_en`` and the
scan chain ends keep 350 ps. They are timed for real only in shift mode,
where ``scan_en`` is no longer held by case analysis, so that its tree to
every SE pin, clock gate and SRAM enable is timed at the shift clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay, min and max (ps)
     - Driver and load
   * - ``rst_n``, ``req_*``
     - 20 and 720
     - ``BUFx4_ASAP7_75t_L``
   * - ``resp_*``
     - 0 and 720
     - 10 fF
   * - ``scan_en``, ``scan_in``
     - 20 and 350
     - ``BUFx4_ASAP7_75t_L``
   * - ``scan_out``
     - 0 and 350
     - 10 fF
   * - ``clk``
     - clock
     - ``BUFx4_ASAP7_75t_L``

The minimum input delay of 20 ps is the clock to output of the top's
register at the fast corner with no wire. The minimum output delay of 0 ps
takes the top's capture register as needing no hold beyond its clock edge,
with no wire delay to help. The load of 10 fF is a repeater input and up to
50 um of wire to it, which is also the median load that the placed top puts
on a walker output (the largest is 30 fF, where the model gives 92 ps). The
same budgets hold in both modes, since the wires do not change with the
clock.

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

Over the SRAMs the M5 straps run at twice that density (2.7 um for each
net), because each SRAM draws its full read power at its centre and the
core's density alone left 0.52% of drop there. The core's straps stop 2 um
from the SRAMs' pin edges only, and run to their north and south edges, so
that the first row beside an SRAM has both of its rails on the straps.
The M6 straps are the walker's supply pins. The grid tool also makes pins of
the rail ends on M1 and M2 at the west and east edges and of the SRAM
straps' ends on M5 at the north and south edges, which the top does not
use.

The kit's rules need a set via cut pitch only between M6 and M7 and between
M8 and M9, which the top builds. The walker's own vias use the default
arrays.

Clock tree
----------

``clk`` enters on the west edge. The register tree is built by the tree
builder with leaves of at most 24 pins within 50 um, a ``BUFx24`` root and
skew bounded at 20 ps, so that it spends no skew on timing and the port
registers stay near the mean arrival that the port budgets count from. It
has seven levels, about 340 buffers and 275 to 285 ps of insertion at SS.
The 30 clock gates sit about 130 ps after the root, and their branches are
balanced with the rest.

The SRAM clock pins are taken off the clock net before the tree is built,
so that the SRAMs get no macro tree of their own, and they are clocked
ahead of the registers instead. A small tree from the root buffer's output
has a ``BUFx16f`` hub at the middle of the clock pins of each SRAM type in
each half of the walker, and a ``BUFx6f`` beside each clock pin. The node
SRAMs arrive about 80 ps and the rule SRAMs 24 to 34 ps ahead of the
registers' mean at SS. That lead meets most of the SRAMs' 50 ps input hold,
and it is time gained for the read data on its way through the bank muxes.
The cost is setup into the SRAMs, whose address and data come straight from
registers.

After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the registers' mean arrival, and setup
and hold are repaired at SS and FF together, hold with 10 ps of margin.

Routing
-------

Signals and the clock use M2 to M6. Global routing keeps the platform's
25% reserve on M2, for pin access at the cells, and none on M3 to M6,
because its only overflow sat at the rule SRAMs' pin edges, where about 520
pins a macro leave their M4 stubs. The two SRAMs of each rule column stand
0.96 um apart, because abutted they left spacing and short markers at the
upper one's lowest pin.

The ECO stage then extracts the routed walker and repairs what is left at
SS, TT and FF in one session, legalizes only new and resized cells, fills
every row and routes the nets that it touched.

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
for. The four chains hold 885, 886, 886 and 886 flops. The flow's constraints
leave ``scan_en`` free, so placement builds its buffer tree at the
functional clock, and the stitch splits any net that still drives more than
48 SE pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis, ``CONTEXTS`` 12
     - 12,109, of them 3,543 registers
   * - cells after placement, without taps
     - 14,402
   * - SLVT share after placement
     - 12.4%
   * - utilisation at placement start
     - 53.0%
   * - setup slack, placed, SS, ``func``
     - +18.8 ps at the response pins, +61.4 ps between registers
   * - setup slack, placed, SS, ``shift``
     - +9,019 ps
   * - hold slack, placed, SS
     - +26.9 ps
   * - request pin to register setup, slow model
     - 46 to 47 ps
   * - clock to response pin into 10 fF, slow model
     - 77 ps

The slacks are from placement with ideal clocks and estimated wires, and
rest on the typical-only SRAM views with their 10% derate, so they are
estimates. The model figures come from the view that the top reads, written
from the placed walker. Clock tree synthesis, hold repair, routing and the
static drop have not been run on this floorplan yet.
