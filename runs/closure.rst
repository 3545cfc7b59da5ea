Closure after the first sign-off
================================

Both levels had passed sign-off (w-signoff-4, t-signoff-2, run s-1), but
with items in the pending list and faults that a reading of the layouts and
constraints found. These runs closed them. All timing rests on the SRAMs'
typical-only views, so every timing figure here is an estimate. The tables
of worst paths by class come from ``scripts/timing_triage.py`` on the
sign-off folders.

Walker global route
-------------------

w-signoff-4 went to detailed routing from a global route with three gcell
edges on M2 over the adjusted capacity by four tracks. The walker flow had
no gate after global routing, so nothing stopped it. The top's gate
(``route_gate.tcl``) now serves both levels, and the first rebuild stopped
there (w-grt-5):

::

  route_gate.tcl: 2 gcells over capacity
  bbox = (56.4300, 124.8300) - (57.0000, 125.4000)
  bbox = (57.5700, 124.8300) - (58.1400, 125.4000)

Every marker lay in the 0.96 um gap between the two SRAMs of a rule
column. The R0 column of one group abuts the MY column of the next, so
their gaps line up into a tunnel about 66 um long from one rule channel to
the other, and the global router filled it with through routes. A wider gap
of 1.92 um (w-grt-6) left one edge over by one track, again inside the
tunnel (capacity 32, usage 30). A reserve lifted only over the gaps made it
worse in a scratch run on the w-signoff-4 database (ten edges instead of
one), because the router then drew more routes into them. The gaps are now
closed to M2 to M4 except within 1 um of the pin edge, where the pins at
the foot and head of the SRAMs need them, and w-grt-7 ended with no edge
over capacity in the first route and in every incremental route after
repair:

::

  M2              466661         57517           12.33%             0 /  0 /  0
  Total          3737447        640307           17.13%             0 /  0 /  0
  route_gate.tcl: 0 gcells over capacity

Note that an incremental route keeps the markers of the route before it in
its congestion report, so the gate counts every marker of the stage. It can
stop a route that has since become clean, but it cannot pass one that is
not.

Walker port share
-----------------

The share behind the walker's request and response pins moved from 180 to
280 ps (budgets from 820 to 720 ps), as the walker floorplan note derives,
and the walker's last hold repair keeps 12 ps instead of 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - w-signoff-4 (180 ps)
     - w-signoff-6 (280 ps)
   * - setup, SS
     - +0.3 ps
     - +49.2 ps
   * - setup, TT
     - +48.0 ps
     - +118.7 ps
   * - hold, FF
     - +4.9 ps
     - +12.5 ps
   * - hold, TT
     - +8.3 ps
     - +20.7 ps
   * - cell area
     - 2,719.8 um2
     - 2,794.2 um2
   * - placed cells
     - 18,187
     - 18,799
   * - utilisation at the end
     - 54.5%
     - 54.7%

The worst setup paths are still the request inputs, now with 49 ps, and the
worst hold paths have moved inside the walker, to scan shift paths between
neighbouring flops:

::

  func SS setup: worst slack +49.2 ps
    port req_addr   reg walker  port     10     +49.2  req_addr[9] -> in_addr[9]$_DFF_P_/D
  func FF hold: worst slack +12.5 ps
    reg u_node_loop      reg u_node_loop      internal     24     +12.5  u_node_loop.node[47]$_DFF_P_/QN -> u_node_loop.node[41]$_DFF_P_/SI
    reg u_context_store  reg u_context_store  internal     47     +13.1  ...

The extra hold buffers added 75 um2 of cells. w-signoff-5, on the same
layout, failed only the check ``record``, because its figures had moved
from those recorded at w-signoff-4 and the bench printed two new figures.
w-signoff-6 is the same run with ``--record``.

scan_en in shift mode
---------------------

Both levels held ``scan_en`` by case analysis in both modes. Shift mode now
leaves it free, so w-signoff-6 times 13,165 endpoints in shift mode against
9,592 in the functional mode, among them ``scan_en`` to every SE pin, clock
gate and SRAM enable:

::

  port scan_en      fakeram7_64x256 u_rule_stage  port   4   +9115.1  scan_en -> u_rule_stage.u_rule_bank_d2_w0.u_macro/ce_in
  port scan_en      reg u_context_store           port   3   +9121.4  scan_en -> u_context_store.g_context[0].u_key_low_gate.u_cell/SE

Walker clock offsets at the top
-------------------------------

The top's delay lines were strings of ``BUFx4`` buffers balanced at SS.
The walker's tree spends much of its insertion in wires and is only 1.52
times slower at SS than at FF (297.6 and 195.3 ps), while the buffers are
1.6 to 1.7 times slower, so at FF the walker port registers came 18 to
35 ps after the top's (t-signoff-2). Each line is now made of SLVT buffers
(``BUFx4_ASAP7_75t_SL``, 20.6 and 13.2 ps in a line) and RVT delay cells
(``HB1xp67_ASAP7_75t_R``, 24.6 and 11.9 ps), in the counts that meet the
line's target at both corners, and the common latency at each corner is
chosen for the smallest worst miss.

A first version (t-cts-3, and t-cts-4 with the steps printed) added one
cell at a time by a weighted miss. It took the delay cells first for their
larger step and then could not reach the low ratio that the row taps need,
so the row 1 registers ended 89 ps late at SS. The counts are now solved
for both corners at once (t-cts-5).

.. list-table::
   :header-rows: 1

   * - Walker port registers from the top's mean
     - t-signoff-2, SS
     - t-signoff-2, FF
     - t-cts-5, SS
     - t-cts-5, FF
   * - ``u_walker0``, ``u_walker1`` (row 1)
     - +2.1, -0.8 ps
     - +21.1, +18.0 ps
     - -4.9, -4.2 ps
     - +4.3, +4.4 ps
   * - ``u_walker2``, ``u_walker3`` (row 2)
     - +7.7, +8.5 ps
     - +30.9, +30.8 ps
     - +0.1, +2.0 ps
     - +4.5, +4.9 ps
   * - ``u_walker4``, ``u_walker5`` (row 3)
     - +1.7, +1.3 ps
     - +35.5, +35.0 ps
     - +8.0, +9.2 ps
     - +6.0, +10.1 ps
   * - top latency
     - 507.6 ps
     - 300.0 ps
     - 573.3 ps
     - 362.0 ps

The latency rose by 66 ps at SS, because the row taps need a ratio that
only the SLVT buffers give, and the lines are longer for it. The lines took
19 and 15 buffers at the taps, 10 at the row 1 walkers, five buffers and a
delay cell at row 2 and two delay cells at row 3. Each line still ends 4 to
14 ps past its target at SS, because its first cell adds more than the
later ones.

Bottom row of the top
---------------------

The lower rail of the top's bottom row lay on the die edge, where the M5
straps stop 0.25 to 0.37 um short under the pins. The floorplan check now
fails a cell whose rail has no strap stack within one strap pitch (5.4 um).
On the t-signoff-2 layout it failed:

::

  FAIL rails fed by the straps: 34 problem(s) (170257 cells)
    FILLER_0_3935 (DECAPx10_ASAP7_75t_L) at (212.49, 0.00): the rail at y 0.000 has no strap within 5.4 um

The row is now removed before the taps go in, and the rebuilt top passes
(171,801 cells). The walker passes on both layouts.

Flat timing
-----------

The top's SDC takes its port reference from the register nearest the mean
clock arrival. In the flat session the walkers' registers moved that mean,
and ``tx_data`` read -5.2 ps of hold at FF (run s-1). The flat script now
names the register that the top's own sign-off chose, read from its
constraints as signed off, and judges every path. On the s-1 layouts:

::

  flat func FF: ports count from u_result_merge.g_queue[2].u_queue.storage[0][42]$_DFFE_PP_/CLK, as in the top's own run
  flat func FF: setup WNS 332.7 ps, TNS 0.0 ps, hold WNS 9.0 ps, TNS 0.0 ps
  flat func FF against the top's sign-off: setup 332.7 against 356.1 ps (-23.5), hold 9.0 against 9.0 ps (+0.0)

The script was seen to fail on bad inputs. Without the top's constraints as
signed off it stops with ``no file .../timing/func/SS/effective.sdc``. With a
copy that names a walker register (``u_walker5/in_addr[2]``) as the
reference, it judged the port paths against that register and failed:

::

  flat func FF: setup WNS 322.0 ps, TNS 0.0 ps, hold WNS -20.6 ps, TNS -904.0 ps
  flat_timing.tcl: func FF misses hold

The Liberty comparison (``make views-compare``) writes figures and has no
bar.

Flat timing on the rebuilt layouts
----------------------------------

Run s-2 (``make signoff`` from a clean checkout of e8aa94d) gave SIGNOFF
PASS at both levels, but flat timing stopped in every mode and corner:

::

  Error: flat_timing.tcl, 44 flat_timing.tcl: 24 drivers without parasitics and 0 with only some

The 24 drivers are the carry outputs (``CON``) of four full adders in each
walker copy (``_20911_``, ``_20932_``, ``_20971_`` and ``_22992_``): three
of them have no net and one drives a net with no load, so there is no wire
to extract. The same check had passed on the s-1 layouts, whose walker had
no such driver. The check now reads the
list of unannotated drivers, sets aside those whose net has no load and no
port and names them in its log, and stops on any other. With one loaded net
of the walker taken out of its SS SPEF, it failed:

::

  flat_timing.tcl: 6 loaded drivers without parasitics or with only some: u_walker0/u_rule_stage.u_rule_bank_d0_w0.u_macro/rd_out[195] (none), ...

A walker net that reaches a walker pin is driven from the top, whose SPEF
annotates the driver, so the check does not see such a net missing from the
walker's SPEF: with the walker's ``clk`` net taken out, the crossing slack
moved by 10 ps and the check passed. This is a weakness of the check.

On the s-2 layouts (w-signoff-6 and t-signoff-3 rebuilt from the same
commit) the fixed script read, ports included:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Top's own sign-off
   * - func SS
     - +96.6 ps
     - +30.1 ps
     - setup +146.3, hold +30.1 ps
   * - func FF
     - +318.0 ps
     - +10.0 ps
     - setup +359.3, hold +10.0 ps
   * - shift SS
     - +4,897.4 ps
     - +30.1 ps
     - setup +4,895.0, hold +30.1 ps
   * - shift FF
     - +5,268.0 ps
     - +10.0 ps
     - setup +5,309.3, hold +10.0 ps

The worst path across a walker pin has +224.3 ps of setup at SS (a
walker's ``resp_valid`` into the merge queue) and +29.4 ps of hold at FF
(``resp_lower`` into the merge queue). The worst hold path of the flat
session is the top's own (+10.0 ps at FF), so flat hold equals the top's.
In the flat session the walker port registers of rows 1 and 2 are clocked
20.0 to 21.2 ps before the top registers on the other side of their paths
at SS, and those of row 3 1.4 and 2.3 ps after; at FF the differences are
-5.7 to +4.5 ps. The clock tree stage had estimated -4.9 to +9.2 ps at SS
from the walker's insertion delay; the flat figure, from both extracted
layouts, is the one that holds, and the hold across the walker pins keeps
+54.2 ps at SS with it.
