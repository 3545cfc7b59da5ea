Key mask read as a metal-only change of the 1.1 GHz top
========================================================

Release 1.4 adds opcode 6, the key mask read, to ``sukhona_fc_1100`` on
release 1.3's masks. The RTL change (``eco/mask_read/rtl.patch``) encodes
the mask in the decoder's 16-bit response entry, with status bit 3 as its
marker, and the merge unpacks it into status 0, opcode 6 and data bits
5:0. No register is added and the head's handshake is untouched. The
layout change starts from release 1.3's final DEF as ``make`` rebuilds it,
which equals run s-6's build by the committed checksums
(``tests/cases/release_1_3.sha256``). The figures below come from run
t1400-signoff-2, the recorded sign-off of the changed top, whose layout is
that of commit 18cc5f0 and whose bench patch followed in later commits,
and from the own checks on that layout. Run t1400-signoff-1 of the same
layout, before the bench patch, gave the same layout and timing figures.
Every check of t1400-signoff-2 passed but the frozen check's M1 item.
Run t1500-signoff-1 signed the same layout off under the release bars with
the M1 exceptions of commit 514dc7b (section Frozen figures), and its
figures equal t1400-signoff-2's. All timing rests on typical-only SRAM
views and is an estimate.

.. image:: ../doc/images/sukhona_fc_1100_eco_south.png
   :width: 460

The south region of the changed top with the 48 used spares marked and
labelled by cluster, routing hidden (``make mask-read-picture``).

Netlist difference
------------------

The reference netlist (``make mask-read-synth``, the grade's synthesis
settings) differs from release 1.3's final netlist at 56 endpoints, found by
simulation of both with ``tests/cases/mask_read_patterns.json`` added to the
random patterns:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Change
   * - response queue storage, entries 0 to 3, bits 7, 6, 5, 4, 2, 1, 0
     - 28
     - push data of the status and opcode fields
   * - tx skid and output registers, bits 39:32 and 5:0
     - 28
     - status 0, opcode 6 and the mask for a marked entry

Opcode bit 3 of the entry does not change, since a bad opcode's entry
already holds a zero there. Bits 7 and 6 of the entry have no push net in
release 1.3, because no status before 1.4 sets them; each entry's hold gate
of those bits gives way to a spare AOI22 or OAI22 on the entry's write
enable, and the eight hold gates stay in place with open outputs.

Mapping onto the spares
-----------------------

``eco/mask_read/spare_patch.py`` finds the insertion nets by structure (the
storage load gates and their shared push nets, the tx data nets into the
skid register) and the head's configuration tag net by simulation over all
values of the tag bits. It builds the change from spare kinds, picks each
spare as the free one of its kind with the least distance to its nets'
other pins, and checks the edited netlist against the reference at every
endpoint with two further seeds of 65,536 patterns and the 96 assignments.
A first mapping with the OAI22 inputs in AOI22 order failed that check at
four storage endpoints.

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Purpose
   * - AND2, NOR2, NAND2, INV
     - 2, 1, 1, 1
     - opcode 6 with the configuration tag at the head, both polarities
   * - OR2, AND2, NOR2, NAND2
     - 6, 3, 2, 1
     - push data of entry bits 6, 5, 4, 2, 1, 0
   * - AOI22, OAI22
     - 4, 4
     - entry bits 7 and 6 of each entry
   * - INV, AND2, OR2
     - 1, 6, 2
     - tx bits 39:32 under the marker
   * - NOR2, OAI21, AND2, OR2
     - 3, 3, 3, 6
     - tx data bits 5:0 from the marked entry

That is 48 spares in 15 of the 68 south clusters (c00 to c14): 14 AND2, 13
OR2, six NOR2, four AOI22, four OAI22, three OAI21, two NAND2 and two INV.
The farthest pin of a spare's nets lies 39.9 um away (``spare_c14_and2_1``,
tx bit 2), the median 14 um. ``doc/spare_map.rst`` lists every used spare
with its output net and distance. The change's own net list is 140 nets:
48 new ones, 14 whose loads move to them, the inputs that the spares take
and the tie nets that they leave.

Insertion budgets
-----------------

Each gate that a cut puts in series is budgeted before the edit: its delay
from the slow Liberty table at 30 ps input slew and its load (pins and 0.2
fF/um of wire), with the 5% derate, against release 1.3's sign-off slack at
the register pins that the cut net drives. Where a net reaches its
registers only through a base gate (the storage load gates), the
register's worst slack stands in.

.. list-table::
   :header-rows: 1

   * - Insertion point
     - Slack in 1.3 (ps)
     - Spare gate (ps)
     - Budget left (ps)
     - Slack after (ps)
   * - push data bits 0, 1, 2, 4, 5 (storage)
     - 207.5 to 234.8
     - 46.7 to 94.2
     - 113.3 to 164.8
     - 41.2 at worst (bit 4)
   * - entry bits 7 and 6 (storage)
     - 234.4 to 254.3
     - 58.1 to 97.2
     - 151.4 to 186.4
     -
   * - tx bits 39:36
     - 517.2 to 519.3
     - 42.6 to 77.3
     - 442.0 to 475.8
     -
   * - tx bits 35:32
     - 120.5 to 174.7
     - 43.4 to 73.1
     - 71.7 to 105.8
     -
   * - tx bits 5:0
     - 124.2 to 172.1
     - 50.3 to 64.5
     - 61.4 to 107.6
     - 41.4 at worst (bit 1, output register)

The budgets were met, but the side chains were not budgeted against a
slack of their own: the opcode 6 decode starts at the head's tag bits, and
its five gates (about 212 ps at their loads) end on the storage paths'
worst slack, 41.2 ps at SS on entry 1 bit 4, from rx bit 115 through the
tag compare.

Timing by class
---------------

Worst slack of the endpoints in each class, from the sign-off timing
tables of release 1.3 (t1300-signoff-2) and of the changed top
(``scripts/timing_classes.py``), scan paths left out:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup SS, 1.3 (ps)
     - Setup SS, 1.4 (ps)
     - Hold FF, 1.3 (ps)
     - Hold FF, 1.4 (ps)
   * - ``tx_ready``
     - +44.8
     - +43.1
     - +29.6
     - +29.7
   * - decoder to dispatcher
     - +49.3
     - +48.6
     - +33.8
     - +33.8
   * - decoder
     - +116.1
     - +41.2
     - +21.0
     - +21.0
   * - merge
     - +59.9
     - +41.4
     - +24.2
     - +25.0
   * - all
     - +44.8
     - +41.2
     - +15.4
     - +15.2

The top's sign-off gives setup +41.2 ps at SS and hold +9.9 ps at FF
(the spare flops' scan paths, as in release 1.3), against +44.8 and +9.9 ps.
The worst setup is now inside the decoder, 11 ps above the 30 ps aim. No
repair was needed. Flat timing on the changed top gives +40.8 ps setup at
SS and +9.9 ps hold at FF, within 0.4 ps of the top's own sign-off, and
the spine arrival 505.2 and 580.7 ps at SS and 22.2 ps at FF (release 1.3:
504.0, 581.6 and 21.4 ps), all within their bars.

Routing and unchanged wiring
----------------------------

``eco/mask_read/edit.tcl`` applies the edits to release 1.3's final DEF and
removes the wiring of the 92 changed nets that had any.
``eco/mask_read/held_nets.py`` moves the other 22,250 nets, clock nets
included, into SPECIALNETS with their wiring as special wiring (each point
extended by half the width, as regular wiring is), and
``eco/mask_read/route.tcl`` routes the 140 changed nets alone: one gcell
edge over by one track in the first global routes, 17 detailed-route
violations after the first iteration and none after the third, 1,801 um of
wire, 7 s on 8 threads. Their wiring is spliced into the edited DEF, and the result is
read once more to write the final DEF, database and netlist.

``make mask-read-wiring`` compares every net outside the list with release
1.3's DEF:

::

   compared 22252 nets, 173516 components and 225 pins in 11.3 s
   WIRING UNCHANGED: 22252 nets compared, 140 listed nets excluded

It was seen failing on a segment moved by one track, a clock trunk via
swapped, a cell moved by a site, a pin moved between nets and a new net not
in the list.

Frozen figures
--------------

From the sign-off's frozen check against release 1.3's final DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - cells added, removed, resized, moved
     - 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 140, the change's own list
     - 140
   * - ports, pins, pin order, outline, placement, base layers, clock tree
     - kept
     - kept
   * - layers V7 to V9, M8, M9
     - kept
     - kept
   * - layer M1
     - kept but for the change's own nets
     - 0 changes, 132 excepted

We planned M1 as frozen while V1 could change, but the frozen check counts
a via under every layer that it touches. A VIA12 with its M1 landing is
M1 wiring of its net, so t1400-signoff-2 failed the item with 132 changes,
every one a VIA12 of a changed net. Every cell pin of ASAP7 is on M1, and
every pin that a metal-only change rewires needs a new VIA12 whose M1
landing lies inside the pin's shape. The check behaves as its notes say,
so the table was wrong, not the check.

The table now excepts the change's own nets by name
(``signoff/sukhona_fc_1100_eco_frozen.toml``). The list is written by
``eco/mask_read/frozen_except.py`` from the mapping's net list
(``build/mask_read/patch/nets.txt``) and the two final DEFs. A listed net
is excepted when it places or removes a VIA12 or an M1 shape at a place
where the other layout has none. That holds for 132 of the 140 nets. The
other 8 (``_00161_``, ``_00163_``, ``_00168_``, ``_03578_``, ``_04293_``,
``_05640_``, ``_05792_``, ``_06930_``) each take a spare input that a tie
net held, and their new VIA12 stands where the tie net's was, so their M1
is unchanged and they stay frozen. The check refuses an except name that
matches no change: a run of the frozen check alone with all 140 nets
listed failed with ``8 frozen.except names that match no change``.
``make mask-read-except`` writes the list again before the sign-off and
fails when it differs from the committed one. It was seen failing on a
committed list without ``_00135_``. Every other net's M1 stays frozen, and
the GDS comparison below holds the M1 mask of the whole top.

From t1500-signoff-1::

  PASS  frozen       14 of 14 items passed, 76 s
          note: layer/M1: frozen.except allows 132 changes
  SIGNOFF PASS sukhona_fc_1100_eco: 31 passed; not applicable: antenna, rebuilt, faults

The except list does not change what ``nets_rerouted`` counts: it stays at
140, every net of the change's list.

Changed masks
-------------

``make mask-read-masks`` XORs the changed top's GDS with release 1.3's,
layer by layer over the whole hierarchy:

::

   M2 (20/0): XOR leaves 4129 polygons, 4.696794 um2
   V1 (21/0): XOR leaves 501 polygons, 0.162324 um2
   V2 (25/0): XOR leaves 1029 polygons, 0.333396 um2
   M3 (30/0): XOR leaves 2237 polygons, 11.960046 um2
   V3 (35/0): XOR leaves 524 polygons, 0.226368 um2
   M4 (40/0): XOR leaves 993 polygons, 12.532752 um2
   V4 (45/0): XOR leaves 148 polygons, 0.085248 um2
   M5 (50/0): XOR leaves 305 polygons, 9.381792 um2
   V5 (55/0): XOR leaves 32 polygons, 0.024576 um2
   M6 (60/0): XOR leaves 48 polygons, 2.135552 um2
   MASKS CHANGED: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 (10 layers)
   MASK CHANGES WITHIN ALLOWED LAYERS

Every difference lies within x 209.1 to 235.9 um and y 0.6 to 32.4 um, the
south region. M7 and V6 do not change, since no changed net reached them.
The walker cell inside the top equals release 1.3's and the walker's own
GDS by structure.

Other checks
------------

- Scan shift through every chain of the changed netlist: 12 chains of
  2,192 to 2,194 flops, the lengths and inversions of release 1.3 (no spare
  flop is used).
- IR sum: 1.699% on VDD and 1.675% on VSS, as in release 1.3. Power 689.1
  mW at SS.
- Spare check with the used spares known by name: 74 clusters complete, 48
  used spares of the kinds that the mapping names.
- Four-state run on the changed netlist after reset: FOUR-STATE PASS.
- The changed top's hand-off views are in ``build/views_mask_read/``.
- The bench of the change under its sign-off configuration: twelve runs,
  line and branch coverage complete, mutants 27 of 30 and 18 of 20 killed;
  the survivors are those of the grade's earlier runs, all in walker RTL
  that the change leaves alone. It failed on a merge select without
  ``response_valid`` and on swapped mask bits in scratch copies of the RTL.
- The bench's case of a mask read behind a full response queue expects the
  count that section Dispatch and order of the interface notes gives: with
  ``tx_ready`` low, four or five bad commands, the read and six keys are
  all taken, and with six or seven bad commands exactly eight flits are
  taken (six responses held, the seventh command at the head and one flit
  behind it). The count was read from the RTL's queue and register depths
  and agrees with the bench's expectation, which passes in t1500-signoff-1.

Not done or not examined
------------------------

- No setup or hold repair was needed, so the repair by spare buffers and
  inverters alone was not tried.
- The congestion map of release 1.3 counts 664 M4 gcell edges with more
  tracks than a route without nets. Its cause was not examined.
- The eight storage hold gates that the change leaves in place drive open
  nets; they stay in the netlist and the final layout.
