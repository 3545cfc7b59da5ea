Walker clock tree
=================

Runs w-cts-1 to w-cts-4 took the placed walker (w-place-4) through the
clock tree and its setup and hold repair. Timing is from the flow's own
sessions, one corner each, with wires estimated from placement.

The first tree
--------------

The tree builder's default leaves gave a tree of seven levels and 341
buffers, 259 to 269 ps of insertion at SS and 9 ps of skew by its own
measure. The SRAM clock pins were taken off the clock net before the tree
was built. In w-cts-1 each was then tapped from the tree pin whose arrival
came closest to 100 ps ahead of the registers, with a small charge for
distance. The pick ignored the new wire, and the SRAMs ended between 210 and
280 ps, no earlier than the registers. Worse, the port paths failed:

::

  Startpoint: u_rule_stage.resp_upper[48]$_SDFF_PP0_
  Endpoint: resp_data[48] (output port clocked by clk)
    306.2 ^ u_rule_stage.resp_upper[48]$_SDFF_PP0_/CLK
   1232.3 ^ u_context_store.g_context[1].key_high[100]$_DFF_P_/CLK
   -870.0  344.7   output external delay
            -48.0   slack (VIOLATED)

  Startpoint: req_data[83] (input port clocked by clk)
    hold6728, hold6729, hold6730 (three hold buffers)
            -17.5   slack (VIOLATED)

The port budget counts from a reference register near the mean arrival, and
with the reference pin the timer gives no reconvergence credit, so the 5%
derate of a 280 ps tree falls on both sides of each check. Setup, hold,
both uncertainties and that derate need about 118 ps in the window between
the maximum and minimum input delay, and the 100 ps share left 110 ps. The
share moved to 150 ps (budgets of 850 ps, floorplan note, port budgets).

SRAM clocks
-----------

In w-cts-2 the SRAMs were tried from every tree pin within 40 um, timed one
by one. The nearby pins included gated nets and left two rule SRAMs with
none in reach, so the search was dropped. From w-cts-3 on, the SRAMs get a
small tree of their own from the root buffer's output: a ``BUFx16f`` hub at
the middle of the clock pins of each macro type in each half, and a
``BUFx6f`` beside each clock pin.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM taps
     - Node SRAMs ahead of registers (ps)
     - Rule SRAMs ahead (ps)
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
   * - w-cts-1
     - nearest arrival, distance charge
     - -77 to +66
     - -2 to +66
     - -48.0
     - -9.0 (SS)
   * - w-cts-3
     - hub for each macro type
     - 71 to 73
     - -1 to 43
     - -17.3
     - not kept
   * - w-cts-4
     - hub for each type and half, 850 ps budgets
     - 80 to 82
     - 24 to 34
     - -3.3
     - -6.0

After w-cts-4 every failing path starts or ends at a request or response
pin. Internal paths meet at both corners.

Tree options
------------

Variants of the builder's options on the placed database, each on one
session, gave these register arrivals at SS (median):

.. list-table::
   :header-rows: 1

   * - Options
     - Levels
     - Buffers
     - Median arrival (ps)
   * - leaves of 24 pins, 50 um
     - 7
     - 341
     - 276
   * - leaves of 64 pins, 80 um, slew 60 ps
     - 7
     - 322
     - 239
   * - leaves of 40 pins, skew 30 ps
     - 6
     - 205
     - 238
   * - only ``BUFx8`` and larger
     - 7
     - 190
     - 284

The larger leaves took 55 ps of slew at the registers at SS, close to the
60 ps that sign-off allows at the typical corner, so the flow kept leaves of
24 pins. After the floorplan change of the routing runs the builder picked
a ``BUFx4`` root that drove 55 fF at 189 ps of slew, and every register
arrived 60 ps later (w-route-2). The root buffer is now named
(``BUFx24``), which gave 275 to 285 ps again.
