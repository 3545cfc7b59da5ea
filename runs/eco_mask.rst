Release 1.1 key mask ECO
========================

Release 1.1 adds opcode 5, the walker mask write, as a functional ECO on
the top's released final database (release 1.0, run s-3). The patched RTL
(``eco/rtl.patch``) was synthesised with the release's settings into the
reference netlist, 15,952 cells against the release's 15,894. The ECO
stages are ``make eco-patch``, ``eco-edit``, ``eco-repair`` and
``eco-final``. The figures below come from run e-signoff-1 (commit
97f307e, the ECO's first whole sign-off, SIGNOFF PASS) and its own checks.
Every timing figure rests on the SRAMs' typical-only views and is an
estimate.

Netlist difference
------------------

``eco/netlist_patch.py`` compares the released final netlist with the
reference by bit-parallel simulation. Registers pair by name, and the six
``walker_mask`` registers are new. An endpoint (register input, output port
or walker input) whose function is unchanged keeps its logic. For the
others the script reuses every released net of the same function, keeps an
old gate where changing some of its inputs gives the new function, and
copies reference gates only where neither serves. It then checks the
edited netlist against the reference on patterns of two new seeds.

::

  netlist_patch.py: endpoints 5094 unchanged, 350 changed
  netlist_patch.py: 205 cells added (6 registers), 135 removed, 465 changed in place,
    401 pins rewired, 205 nets added, 135 deleted, 421 nets to route
  netlist_patch.py: check passed, 2335 edits give the reference at every endpoint
    (seeds 6 and 7, 65536 patterns each)

The changed endpoints are those that the masked key credit reaches through
the rx head's pop: the rx register (128 data bits and its valids), the
dispatch register (128 data, 16 tag, 10 address and the rest), the credit
counters (24), the round-robin pointer (6), the epoch counters (14) and the
status bits of the four response queue entries (8).

The patch is larger than the review's one AND gate. Most of the copied
cells build a second enable for the rx and dispatch registers: the released
enable nets also feed registers whose function is unchanged, so the pins
that need the new function move to new nets (156 and 126 loads), and the
repair stage buffers these.

The first edits passed the script's own check and failed sign-off's
equivalence on 194 registers, and the workload bench failed on that
netlist (a result with a tag not in flight). Random patterns had almost
never set a configuration tag with opcode 5 at the rx head, so the script
took the old response status and the old enables for the new ones. The
equivalence checker's counterexamples, five rounds of them (65 input
assignments, ``tests/cases/eco_patterns.json``), are now part of the
patterns, and the edits of e-signoff-1 are proved equal to the reference
by sign-off's equiv and rtl checks.

Window, placement and repair
----------------------------

``eco/mask_eco.tcl`` applies the edits, swaps the new flops for their scan
twins, and takes the fill out of the box around the decoder's and
dispatcher's registers and the new cells' places. A first window around the
new cells alone (26 by 34 um) left the repair no free site near the
dispatch registers that the new enables reach, and it stopped with
DPL-0038 (22 sites short).

::

  mask_eco.tcl: netlist change adds 205 cells and removes 135
  mask_eco.tcl: window (203.44 0.00) to (241.19 93.39) um, 13706 fill cells out,
    1583.7 um2 free for 21.2 um2 of new cells
  mask_eco.tcl: segment lengths before 367 367 367 366 366 367 367 367 367 366 366 367
  mask_eco.tcl: segment lengths after 368 367 368 367 367 367 367 367 367 367 367 367
  mask_eco.tcl: 430 nets touched, 0 routing violations

Each new cell's distance from the mean place of the other pins on its nets
is 0.04 to 30.1 um, median 0.79 um. The three farthest are inverters that
drive both a near enable and a far one (30.1, 21.5 and 13.8 um). The repair
stage (``flow/eco.tcl``, the release's routed-database repair) then buffered
the new enables and refilled the window:

.. list-table::
   :header-rows: 1

   * - Stage
     - setup SS
     - hold SS
     - hold FF
     - slew, load, fanout
   * - edited and routed
     - -192.7 ps
     - +30.3 ps
     - +9.8 ps
     - 126
   * - after repair (13 buffers, 3 resized)
     - +126.2 ps
     - +30.3 ps
     - +10.2 ps
     - 0

New registers
-------------

The new flops hang on leaves of the row-1 register tree and join the four
366-flop segments and two of the 367-flop ones. Their clock against the 24
credit counters, on sign-off's wires (``make eco-sinks``):

.. list-table::
   :header-rows: 1

   * - register
     - leaf
     - scan segment
     - SS, to the counters
     - FF, to the counters
   * - ``walker_mask[0]``
     - ``clknet_leaf_14_clk_tap_1_net``
     - 3
     - -1.9 to +1.7 ps
     - -1.6 to +1.4 ps
   * - ``walker_mask[1]``
     - ``clknet_leaf_14_clk_tap_1_net``
     - 4
     - -1.9 to +1.7 ps
     - -1.6 to +1.4 ps
   * - ``walker_mask[2]``
     - ``clknet_leaf_21_clk_tap_1_net``
     - 10
     - -0.1 to +3.5 ps
     - -0.6 to +2.4 ps
   * - ``walker_mask[3]``
     - ``clknet_leaf_21_clk_tap_1_net``
     - 9
     - -0.1 to +3.5 ps
     - -0.6 to +2.4 ps
   * - ``walker_mask[4]``
     - ``clknet_leaf_21_clk_tap_1_net``
     - 0
     - -1.2 to +2.4 ps
     - -1.9 to +1.1 ps
   * - ``walker_mask[5]``
     - ``clknet_leaf_21_clk_tap_1_net``
     - 2
     - -0.0 to +3.6 ps
     - -0.6 to +2.5 ps

The credit counters are clocked at 530.6 to 534.2 ps (SS) and 333.5 to
336.5 ps (FF).

Frozen check and goals
----------------------

The frozen check keeps ports, pins, pin order, outline, placement and clock
tree of the released top. Its exceptions are the 135 retired cells and the
six new sinks, generated from the netlist difference
(``signoff/sukhona_fc_eco_frozen.toml``). The window's fill is not listed:
the check counts no fill cell, and it fails an exception that matches no
change.

::

  pass placement: 0 changes
  pass clock_tree: 0 changes
  pass listed: 0 frozen.except names that match no change
  figures: cells_added=218 cells_removed=135 cells_resized=3 cells_moved=0 nets_rerouted=634
  goals cells_added 218 (at most 237), cells_removed 135 (at most 135),
    nets_rerouted 634 (at most 860), bench_mlookups_per_s_masked 625 (at least 625)

Timing by class
---------------

``scripts/timing_triage.py`` on the release's top sign-off and on
e-signoff-1, mode ``func``:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
   * - decoder to dispatcher, setup SS
     - +231.2 ps
     - +140.5 ps
   * - decoder to decoder, setup SS
     - +211.6 ps
     - +159.7 ps
   * - decoder to epoch tracker, setup SS
     - +201.4 ps
     - +217.8 ps
   * - merge to merge, setup SS
     - +146.3 ps
     - +146.7 ps
   * - worst hold FF (decoder to decoder)
     - +10.0 ps
     - +10.0 ps

The new enable cone sets the worst setup path of the 1.1 top, from the rx
register to the dispatch register, 6 ps short of the release's worst.

Faults
------

Each own check on the ECO top was seen to fail once on a bad netlist made
from the ECO's final netlist, outside the repository:

- ``walker_mask[0]`` left out of its chain (the next flop's SI back on the
  flop's own SI net): scan shift failed, ``traced chain 3: FAIL after 1836
  flops, forks on net _03922_`` and ``SCAN SHIFT FAIL: 1 of 12 chains``.
- ``walker_mask[0]`` without its reset (D from its own output): the
  four-state run failed, ``after edge 340: rx_ready x``, 4 keys sent and no
  result.

The four-state run judges ``rx_ready`` and ``tx_valid`` only, so a flop left
out of its chain does not fail it; that case rests on the scan shift run.
The four-state bench of release 1.1 (``eco/four_state.patch``) sends 24 keys
after the sweep, so that a dispatch register without reset shows at the
ports.
