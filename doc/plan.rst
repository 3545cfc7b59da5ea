Sukhona-FC implementation plan
==============================

Sukhona-FC is the wildcard flow cache of the receive pipeline. It classifies
a 112-bit flow key against the cached megaflows, which host software compiles
into a multi-dimensional cut tree and writes in band. Six identical walker
partitions each hold a full copy of the tree, and each walks it for up to
``CONTEXTS`` lookups at a time. The top takes keys and configuration flits
from the parser, dispatches keys to walkers by credit, broadcasts writes to
all six copies, tracks epochs so that a subtree can be rebuilt under traffic,
and merges results onto the output to the action stage. The chip has two of
these blocks, one per 400GbE receive pipeline.

The block is built in ASAP7 at 1.0 GHz and signed off at SS, 0.63 V, 100 C
with 5% OCV, with hold also at FF. What is seen at the ports is specified in
the Sukhona-FC interface document. This note gives the structure, the
budgets and how they were derived.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Hardened
   * - partition
     - ``walker``
     - ``u_walker0`` to ``u_walker5``
     - yes, one GDS placed six times
   * - top
     - ``sukhona_fc``
     -
     - the block

There is one clock, ``clk``, and two modes: ``func`` with ``scan_en`` low at
1.0 ns, and ``shift`` with ``scan_en`` high at 10 ns. The reset ``rst_n`` is
synchronous and active low. The sizing parameter is ``CONTEXTS`` in
``sukhona_pkg``, accepted from 6 to 12. The plan started at 8, and the first
synthesis set it to 12, as the budgets below explain.

Walker pipeline
---------------

A walker visits one node per cycle and interleaves its contexts. The node
visit loop takes four cycles:

#. issue: the scheduler picks a ready context and registers its node
   address, with the key beside it;
#. the node SRAMs capture the address;
#. the 2:1 deep-bank mux loads the node register;
#. cut: the cut unit computes the child address and writes it back into the
   context, which is ready again at the next edge.

Four contexts fill a four-cycle loop. The others cover loading, the rule
stage and the return of results. The cut has a whole cycle from the node
register, because the key is carried beside the node in pipeline registers
and is never muxed out of the context store in that cycle. The SRAM read
(0.22 ns, 0.24 ns after the 10% derate) and the 2:1 mux fit in the third
cycle with about 0.6 ns to spare.

At a leaf, the cut writes the rule row into the rule address register. The
rule stage is the rule SRAM access, the 4:1 deep-bank mux across 512 bits
into the rule register, and then the four compares and the priority pick
into the result register. Only four match bits meet at the pick, because
each half-row channel compares its own two rules.

Latency
-------

The bound is 43 cycles from the key accepted to the result presented, for an
idle block and a tree eight deep. The far row is the worst case:

.. list-table::
   :header-rows: 1

   * - Edge, far row
     - Edge, rows 1 and 2
     - Event
   * - 0
     - 0
     - flit captured in the rx register
   * - 1
     - 1
     - dispatcher picks a walker with credit, dispatch register
   * - 2
     -
     - spine register at row 2
   * - 3
     - 2
     - walker input register
   * - 4
     - 3
     - context loaded with the root, node 0
   * - 8 to 36
     - 7 to 35
     - eight visits of four cycles, the leaf gives the rule row
   * - 37
     - 36
     - rule SRAM captures the row
   * - 38
     - 37
     - 4:1 mux into the rule register
   * - 39
     - 38
     - compare and priority pick into the walker result register
   * - 40
     -
     - spine register at row 2
   * - 41
     - 39
     - merge FIFO write
   * - 42
     - 40
     - tx register, result presented

The far row takes 42 of the 43 cycles, so no stage can be added on its path
without removing another. Rows 1 and 2 are fed straight from the dispatch
register and return straight to the merge, and take 40. Each node visited
beyond eight adds the four cycles of the loop, which the testbench measures
as the difference between trees of two depths.

Throughput
----------

With 8 or more contexts a walker issues one node read per cycle. With trees eight deep
a lookup needs eight reads, so each walker completes one lookup every 8
cycles, and six walkers give 0.75 lookups a cycle, 750 M lookups/s at 1.0
GHz. This needs every node-read slot filled in steady state, so the
scheduler issues in every cycle in which a context is ready.

A lookup holds its context from the load (walker edge 1) to the result
register (walker edge 36), 35 cycles. At one lookup every 8 cycles that is
4.4 contexts busy on average, so 6 contexts would sustain the rate with no
slack, 8 leave room for the load and the rule stage, and 12 leave more. The
scheduler picks the oldest ready context, because under round robin all
contexts move in step and the port idles while their credits come back. A
credit is out from the dispatch (edge 1) to the exit of the merge FIFO (edge
40 at the far row), 39 cycles, so 12 credits per walker allow 1.8 lookups a
cycle across the six and never limit the rate. The parser offers at most one flit a cycle, and
the dispatcher takes one a cycle, so it has a quarter of its cycles free for
configuration.

Top units
---------

- The configuration decoder classifies the rx head, assembles the two flits
  of a write into one 128-bit beat, applies the ``swap`` and ``retired``
  waits, issues reads, and queues the responses of every command but a read
  answered with status 0, which returns through its walker. It holds the
  rx head so that rule-write beats reach a walker at least four cycles
  apart, which is the walker's read-modify-write time, so rule writes never
  queue in a walker.
- The dispatcher keeps one credit counter per walker, set to ``CONTEXTS`` at
  reset. A key or a read takes a credit, which returns when the walker's
  result or read response leaves its merge FIFO for the tx register. Keys go
  round robin among walkers with credit. The rx stream is handled strictly
  in order.
- The epoch tracker keeps the one-bit epoch and two in-flight counters of
  ``$clog2(6*CONTEXTS+1)`` bits (6 bits at 8 contexts, 7 at 11 and 12). Only
  keys count. A key increments the counter of the epoch in force at
  dispatch, and decrements its own epoch's counter when its result leaves
  the merge FIFO for the tx register. Decrementing there, rather than on
  arrival at the merge, makes the response of a ``retired`` write follow
  every result of the previous epoch, because that response can only be
  queued once those results have left for the in-order tx register.
- The result merge has one FIFO of ``CONTEXTS`` entries per walker, which the
  credits keep from overflowing, plus the decoder's response queue of four
  entries. The decoder's responses go ahead of the walker queues, so that a
  write's response always leaves before the result of a key taken after
  it, and the walkers take turns round robin onto a registered tx output
  with a skid stage for ``tx_ready``. Credits and epoch counts return one
  edge after the pop, from a register, which keeps the queue's read mux off
  the counter paths.
- The spine stage holds the pipeline registers of the downstream bus, the
  upstream result buses and the reset for the far row.

The downstream bus is shared: one payload with kind, address, epoch and tag
fields, and a valid for each walker. A key goes to one walker, a write to all
six, a read to one.

Epoch semantics
---------------

The epoch in a result is the epoch in force when the key was dispatched. A
walker never uses it to choose a pointer. A key dispatched before a swap can
read the swapped parent node before or after the swap write, so it returns
the old or the new tree's result, marked with the old epoch. Software keeps
both trees' rule indices valid until the old epoch has drained, which the
``retired`` wait guarantees before any old node or rule is reused.

Memories
--------

The 256x128 macro that the first plan assumed is withdrawn. Each walker now
holds:

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Arrangement
     - Bank select
   * - node, 512 x 128
     - four ``fakeram_256x64``
     - two deep by two wide
     - node address bit 8
   * - rule, 256 rows x 512
     - eight ``fakeram7_64x256``
     - four deep by two wide
     - rule row bits 7:6

Only the addressed deep bank is enabled. Rules 0 and 1 lie in the low 256
bits and rules 2 and 3 in the high 256 bits. The block holds 72 macros.
Both macros have a typical view only, so timing against them is an estimate
and carries a 10% derate. The kit's model of ``fakeram_256x64`` ORs each write
into the old word and ``fakeram7_64x256`` ships as a stub, so the project's
own overwrite models of both are used in RTL and netlist simulation, with
read data undefined in the cycle after one without chip enable. Rule writes
are a read-modify-write of the 256-bit half row, because the macro has no
bit mask.

The SRAMs need 50 ps of hold on every input. Their clock pins are tapped
ahead of the registers that drive them, which gives that hold margin
without buffering some 2,000 inputs a walker.

Clocks, reset and scan
----------------------

``clk`` enters at the middle of the south edge and climbs the spine as a
trunk with a tap for each row. Each walker has its own tree from its ``clk``
pin. The top's tree offsets the walker clock pins by the walker's insertion
delay, so that spine registers and walker port registers are clocked
together.

``rst_n`` is registered at the south end and piped to each walker in step
with the downstream bus. Reset takes effect from the first edge that samples
``rst_n`` low, and ``rx_ready`` and ``tx_valid`` are gated by that first
reset register. The reset path is at most four registers deep (pin register,
spine register, walker input register, walker reset register), and the
longest operation that a reset must cut is a rule read-modify-write of six
edges. The minimum reset of 8 cycles covers both with margin. Memories keep
their contents across reset and are then swept in 256 cycles.

Full scan uses ASAP7 scan flops, swapped in after the floorplan and stitched
by location after global placement. A walker has 4 chains. The top has 12,
each through two chains of one walker and a segment of the top's own flops.
Clock gates are ICG cells with SE on ``scan_en``. The SRAM wrappers hold chip
enable and write enable low while ``scan_en`` is high.

Floorplan
---------

The walker floorplan, its port budgets and the outline arithmetic are given
in the floorplan note. In short, the walker has its pins on the west edge in
master orientation. The rule array lies in the north as two 2-by-2 groups,
one for each half row. Each group is a mirrored pair of macro columns facing
a channel of at least 18 um, which holds that half's mux, rule register and
two comparators. Rows in such a channel are then at least 14 um long after
the 2 um halos, which this flow needs to place tap cells. The node SRAMs lie
in a band at the south as two mirrored pairs, each facing an 18 um channel
with its half's 2:1 mux. The node register, cut logic, context store, write
port and result register lie between them and the west pins.

Utilisation is taken as the floorplan and the sign-off report take it:
standard cells after scan insertion, taps and macros over the core area, at
placement start. The target is 53%. The SRAMs are about 15,260 um2 of each
walker, so they set most of the outline, and the density of standard cells
in the free area is low. That leaves room for the 512-bit rule buses and
the hold buffers.

The top places the walkers in two columns of three, the west column
mirrored (MY), so that both columns face a 40 um north-south spine.
``u_walker0`` and ``u_walker1`` form row 1 at the south. Channels between rows,
at the south edge and at the die edge are at most 12 um. The top's own logic
sits at the south end of the spine under the pins, and the spine registers
of the far row at the height of the row-2 walkers' pins. Signals use M1 to M7
at the top and M1 to M6 in a walker. M8 and M9 carry power only.

Power
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Walker
     - Block
   * - SRAM power at full read rate
     - 64 mW (4 mW per 256x64, 6 mW per 64x256)
     - 384 mW
   * - logic, estimate
     - 25 to 40 mW
     - 150 to 240 mW, plus the top
   * - static drop share
     - 0.5%, 3.2 mV
     - 2%, 12.6 mV, of which 1.5% at the top

The block draws about 0.65 W, near 2.8 W/mm2. The walker grid is M1 and M2
rails with M5 and M6 straps. The M6 straps are its power pins, and the M5
straps join the SRAMs' M4 rails. The top adds M7 straps over the walkers,
joined to their M6 pins, and an M8 and M9 mesh fed by VDD and VSS bumps on a
40 um pitch for each rail, which the integration notes state as the package
assumption. The drops of the two levels add, so the 2% limit is shared out:
0.5% to the walker and 1.5% to the top. For the top's IR analysis each
walker draws its own sign-off power, SRAM figures included, so the top's
grid carries the whole block's current, and the project's own check holds
the sum of both levels' drops to 2% on each rail.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Walker
     - Top
     - Block
   * - cells, estimate
     - 24,000
     - 14,000
     - 158,000
   * - signal layers
     - M1 to M6
     - M1 to M7
     -
   * - static drop
     - 0.5%
     - 1.5%
     - 2%
   * - SLVT share
     - 32% max
     - 32% max
     - 32% max
   * - input and output delay at the top pins
     -
     - 400 and 450 ps
     -

An inventory of the planned units gave about 11,000 cells for each walker
at 8 contexts, half of the estimate, and the first synthesis confirmed it.
Each context costs about 460 cells:

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - walker cells
     - registers
   * - 6
     - 9,350
     - 2,579
   * - 8
     - 10,268
     - 2,894
   * - 12
     - 12,092
     - 3,543

No value within 6 to 12 reaches the estimate, so ``CONTEXTS`` is set to 12,
the nearest, and the planned size is corrected rather than padded.

The specification estimates 24,000 cells for a walker and 14,000 for the
top, about 158,000 for the block as placed. At 12 contexts we measure:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - After synthesis
     - As placed (taps, scan, tree, repair, no fill)
   * - walker
     - 24,000
     - 12,166
     - 18,799
   * - top, own cells
     - 14,000
     - 15,894
     - 20,844
   * - block, six walkers and the top
     - 158,000
     - 88,890
     - 133,638

The placed counts are those of sign-off runs w-signoff-6 and t-signoff-3.
The corrected planned size is therefore about 19,000 cells for a walker,
21,000 for the top and 134,000 for the block. The ``cells`` figure of the
locked limits (48,000 and 28,000) is a ceiling that sign-off applies to the
synthesized cells at 1.5 times, not a planned size.

Verification
------------

- Two Murphi models check the configuration and epoch protocol and the
  walker's issue and write pipeline, as the protocol models note describes.
- A Python reference model builds trees and keys and gives the expected
  results for the testbench.
- The self-checking top-level testbench is written from the interface
  document. Its runs are the sustained workload, the idle latency, rebuild
  under traffic, configuration and read-back, back-pressure, resets and
  errors.

RTL freeze
----------

The RTL is frozen at commit 62adaaa, after the first whole sign-off runs of
both levels on routed layouts. The last changes before the freeze were
``CONTEXTS`` set to 12, from the first synthesis, and the RTL's own checks
armed at the first reset, which the walker's first gate simulation from
random starts called for. Both are recorded in ``runs/``. From here on an RTL change needs a reason from a
report, a review or a failing test, recorded in ``runs/`` with the change.

Release 1.1: walker key mask
----------------------------

Release 1.0 is signed off, and its databases are the base of every later
change. Release 1.1 lets software take one walker out of key service, for
example one whose memories fail a check, while the other five keep
classifying at five sixths of the rate. The command is opcode 5, the walker
mask write, which the interface document specifies.

- The decoder decodes opcode 5, holds the mask in six registers that reset
  to ones, and queues the response in the decoder's response queue like that
  of a bad opcode. The dispatcher ANDs
  the walker credits with the mask for the key round robin and the key
  credit flag, and reads keep the plain credits. The walker, the epoch
  tracker and the merge do not change.
- With one walker masked, the node ports of the other five bind, so the
  rate is 5/6 of 750, 625 M lookups/s. Credits and the merge have room, as
  for six walkers.
- The change is made as a functional ECO on the top's released routed
  database, so that ``rtl/``, ``tb/``, the constraints and the flow still
  rebuild release 1.0 exactly. The RTL and bench changes are patches in
  ``eco/``, which make applies to a copy under ``build/``. The patched RTL is
  synthesised with the release's settings as the ECO's reference netlist.
- The ECO's netlist edits come from a comparison of the released netlist
  with the reference, by signature and structure, and reuse every released
  net whose function is unchanged. The edits are placed in a window around
  the decoder and dispatcher from which the fill is taken, with every other
  cell fixed. The new registers hang on a leaf of the row-1 register tree
  and join the shortest top scan segments, one to a segment.
- The ECO has its own sign-off configuration with the locked top limits, a
  ``[frozen]`` table that keeps ports, pins, pin order, outline, placement
  and clock tree of the released top, and goals on the size of the change
  and the masked throughput.

Release 1.2: the 1.1 GHz grade
------------------------------

The receive pipeline of the next chip runs at 1.1 GHz, and so do the parser
and the action stage beside the block. Release 1.2 adds a second speed
grade for it, the function of release 1.1 implemented again at a period of
909 ps. The 1.0 GHz grade of releases 1.0 and 1.1 stays as it is and keeps
rebuilding exactly.

- The levels are ``walker_1100`` and ``sukhona_fc_1100``. The walker is
  built from ``rtl/``, and the top from the patched copy that the 1.1 ECO
  builds, with ``CONTEXTS`` = 12 and no change to the RTL. The grade's top
  takes the grade's walker by its own views.
- Every target of the specification holds as in the 1.0 grade but the
  period. The neighbours' delays at the top pins stay 400 and 450 ps, since
  they are the neighbours' own paths, so an input path keeps 479 ps and an
  output path 429 ps after the uncertainty.
- The bench counts lookups per thousand cycles and still reads 750 and
  625 M lookups/s. The grade's goals multiply these by 1.1, for 825 and
  687.5 M lookups/s, and the bench runs at 909 ps with a 100 fs time
  precision.
- SRAM power at full read rate scales with the clock, to 4.4 and 6.6 mW a
  macro, and the block's power rises by about 11%. The top's grid is sized
  for at least 7% less drop, with the bump pitch of 40 um kept.
- The walker's port budgets are the spine's measured delivery at SS, with
  the uncertainty counted once (walker port note, section Port budgets of
  the 1.1 GHz grade). The walker's own paths, the node loop first, are
  closed by synthesis at the grade's clock, sizing, threshold voltage and
  placement. An extra spine stage stays the last resort, as an RTL patch.
- The grade has its own constraints (``constraints/*_1100*.sdc``), flow
  settings on top of those of 1.0 (``flow/*/grade_1100.mk``), build folders
  and sign-off configurations. Every stage that repairs timing, from
  synthesis to the routed ECO, reads the grade's own flow constraints, so
  both levels are closed at 909 ps at every stage,
  and ``make flow-clock`` fails where a stage's SDC clocks ``clk`` at
  another period. ``make GRADE=1100`` builds the grade, and ``make
  signoff`` signs off both grades.

Release 1.3: spare cells in the 1.1 GHz grade
---------------------------------------------

A change found after the masks are made has to be made in the metal layers
alone, and that needs spare gates in the base layers. Release 1.3 adds them
to both levels of the 1.1 GHz grade, which carries the function of release
1.1 in one build and is the base taken forward. Everything else of release
1.2 stays: its levels, limits and targets, the RTL, ports, pin order,
outlines, floorplans, power grid and clock structure. The 1.0 GHz grade
stays exactly as it is.

- A cluster is two INV, two NAND2, two NOR2, one each of AND2, OR2, AOI21,
  OAI21, AOI22, OAI22 and XOR2, a BUFx4 and two SDFHx1, all LVT, with a low
  and a high tie. Gate inputs are tied and outputs open, and gates and ties
  are ``dont_touch``. The flops are free, on the ungated clock with D tied
  low, and are stitched into the chains by location with SE on
  ``scan_en``, so a flop that a later change uses stays scanned.
- Names are ``spare_c<cc>_<kind>_<n>`` and ``spare_c<cc>_tie_lo`` and
  ``_tie_hi``.
- The walker gets three clusters in each rule channel, one in each node
  channel and a lattice over the rest of its standard-cell area, so that
  every standard cell lies within about 15 um of a cluster, and never more
  than 20 um. Its 53% starting utilization is read before the spares.
- The top's south region gets half as many spares again as release 1.1's
  netlist difference needs when it is mapped onto the cluster's kinds, and
  the spine one or two clusters beside each walker row. The channels
  between walkers get none.
- Clusters are created after global placement and ahead of the scan
  stitch, at the places of a generated map, and legalized with the rest
  before the tree is built.
- ``SPARES=0`` leaves them out.

Release 1.4: key mask read, a metal-only change
-----------------------------------------------

Software that takes a walker out of key service with the mask write cannot
read the mask back, and a driver that restarts must learn which walkers are
in service without writing it. Release 1.4 adds a key mask read (opcode 6)
to the 1.1 GHz top as a change in the metal layers alone on release 1.3's
masks, made from its spare cells. The walker of release 1.3 and the 1.0 GHz
grade do not change.

- The read takes the bad opcode's path at the head, so its handshake, its
  wait on a full response queue and the pointer stay as they are. Only the
  16-bit response entry differs: status bit 3 marks it, and the mask rides
  in the other status and opcode bits. The merge, on ``response_valid`` and
  the marker, sends status 0, opcode 6 and the mask on data bits 5:0. No
  register is added.
- The RTL change is a second patch in ``eco/mask_read/``, applied after
  release 1.1's to a copy of its own and synthesized with the grade's
  settings as the change's reference.
- A script maps the change onto free spares, nearest to their nets' other
  pins, and checks the edited netlist against the reference at every
  endpoint. Each insertion point is budgeted against release 1.3's
  sign-off slack at SS with the 5% derate before the edit.
- The edits go into release 1.3's final DEF. The changed nets are routed in
  a scratch session in which every other net, clock nets included, is held
  as special wiring, and their wiring is spliced back. Own checks compare
  every other net's wiring with release 1.3's and list the GDS layers that
  differ, which must lie within M2 to M7 and V1 to V6.
- The sign-off's frozen table keeps ports, pins, pin order, outline,
  placement, base layers, the clock tree and the layers M1, V7 to V9, M8
  and M9. It excepts the change's own nets by name, from a list generated
  from the mapping's net list and committed, since each new VIA12 of a
  rewired pin counts as M1 wiring of its net. Its goals allow no cell
  added, removed, resized or moved and at most the change's own nets
  routed again.
- ``make signoff`` builds release 1.3's top, runs the change on it and signs
  off ``sukhona_fc_1100_eco`` beside the other five levels, with the own
  checks of the grade's top on the changed layout and the changed top's
  hand-off views in a folder of their own.
