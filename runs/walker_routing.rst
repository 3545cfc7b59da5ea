Walker routing and first sign-off runs
======================================

Runs w-grt-1 to w-signoff-2 took the walker from its clock tree to a GDS and
through the whole sign-off run. Figures name the run that made them.

Global routing
--------------

With the platform's reserve of 25% on every layer, w-grt-1 ended its 30
extra passes with 1,417 tracks of overflow, and the repairs after it left
209:

::

  violation type: Horizontal congestion
    comment: capacity:6 usage:9 congestion:3
    bbox = (74.6700, 110.5800) - (75.2400, 111.1500)
  [INFO GRT-9011] Tightest area (60.4, 86.6) (62.7, 88.9) um: 114% of what
    detailed routing can fill; 4.0% of the die is above 100%.

Every marker lay on the edge of a rule SRAM facing its channel (x near 55.3
and 74.5 um in the west group), where about 520 pins a macro leave their M4
stubs into the 4:1 muxes. Layer use was low elsewhere (M2 13%, M3 21%,
M4 23%, M5 21%, M6 33%). The reserve only counts the tracks next to the
stubs as full, so w-grt-2 keeps 25% on M2, for pin access at the cells, and
none on M3 to M6. It ended with no overflow. The reserve has to be set in a
hook before global routing, because the floorplan stores the platform's.

Detailed routing
----------------

w-route-1 routed in 33 s and left ten markers, all at y = 125.424 um, the
line where the two SRAMs of each rule column abutted:

::

  violation type: Short
    srcs: net:_04824_ inst:u_rule_stage.u_rule_bank_d1_w0.u_macro
    bbox = (55.8920, 125.4720) - (55.9760, 125.4960) on Layer M4

The lowest pin of the upper SRAM sits 50 nm above its edge, and its wire
could not clear the lower SRAM's obstruction and the VSS rail. The floorplan
now keeps the two 0.96 um apart (20 pin tracks). The new placement came with
a clock tree whose root the builder had made a ``BUFx4`` (latency 325 to
336 ps, 60 ps more than before), so w-route-2 was stopped at 735 markers.
With the root named (``BUFx24``), w-route-3 took 9 minutes to reach no
markers, and w-route-4 39 s.

First whole run
---------------

w-signoff-1 (on w-route-3) failed in two ways besides the port paths:

- The SRAM clock hub buffer and its net had the same name, which Yosys
  refuses, so rtl, structure, crossings, equiv, power and ir could not run,
  and the three hub nets read as unextracted. The net is now named apart.
- gatesim failed in every run from random starts and from all ones, at the
  RTL's own checks before reset had acted (``sync_fifo.sv:70`` in the
  decoder's response queue). Each module's checks are now armed by its
  first reset, from a flag that simulation starts at zero.

Its timing misses were small and only at request inputs, where setup (SS)
and hold (SS, TT, FF) shared the window of a 150 ps share:

::

  fail setup/func/SS: -0.001183 ns, req_data[86] to in_data[86]$_DFF_P_/D
  fail hold/func/TT: -0.005219 ns, req_data[126] to in_data[126]$_DFF_P_/D;
    104 of 9524 endpoints miss

The share moved to 160 ps (840 ps budgets). On the same layout a
power and IR run gave 102.2 mW and 0.520% of drop on VDD, over the walker's
0.5% share, with the worst points at the SRAM centres. A second set of M5
straps now lies over every SRAM between the core's.

Power grid
----------

The first tries at more M5 over the SRAMs put straps of their own into the
SRAMs' macro grid: a second set halfway between the core's (w-signoff-2,
1.04% on VDD) and then the whole set at 2.7 um (w-ir-1). A macro grid with
straps of its own cuts the core's straps at its halo, and the first row
above the node band lost the straps under its lower rail, which was then
fed over 55 um of M2:

::

  fail drop/VDD: 1.1451 % (at most 0.5), 7.21 mV at
    sram_clock_hub_fakeram_256x64_east (141.372, 44.01)

The macro grid now carries the straps at 2.7 um for each net, and the core's
straps stop 2 um from the SRAMs' pin edges only, running to the north and
south edges. The next run (w-ir-2) passed ir on both rails, 0.36% at
w-signoff-4.

w-signoff-2 also failed structure on two constant outputs, ``resp_data``
bits 43 and 42, which the walker port note specifies as zero. They are
listed under ``[[allow]]`` with that reason.

ECO stage
---------

The flow's own repair after global routing sees setup at SS and hold at FF
in one session, with the reference register of the port budgets that the
clock tree stage wrote into the flow's constraints. Sign-off picks its
reference on the extracted layout, one corner at a time, and w-signoff-3
read hold a few picoseconds worse at FF than the flow had left it:

::

  fail hold/func/FF: -0.001585 ns (at least 0), req_data[45] to
    in_data[45]$_DFF_P_/D; 41 of 9524 endpoints miss

The ECO stage (``flow/eco.tcl``, also the top's) now extracts the routed
walker, reads the walker's own constraints again on those wires, and
repairs setup, then hold with 8 ps of margin, at SS, TT and FF together.
Only new and resized cells are legalized, the rows are filled, and the
touched nets are routed again.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
     - Nets rerouted
     - Router markers
   * - w-eco-2, before
     - -3.8
     - -7.7
     - -9.1
     -
     -
   * - w-eco-2, after
     - -0.2
     - +7.9
     - +4.9
     - 1,724
     - 0
   * - sign-off on w-eco-2
     - +0.3
     - passes
     - +4.9
     -
     -

All of the walker's remaining tight paths are request inputs, where setup at
SS and hold at FF share one window.
