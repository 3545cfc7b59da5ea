Walker port registers at their pins
===================================

Run t-place-2 missed setup in func by 45.0 ps, TNS -154.9 ps. The eight
failing paths all ran from the dispatch register to the request pins of the
row-2 walkers::

    Startpoint: u_dispatcher.req_data[115]$_DFFE_PP_
    Endpoint: u_walker3 (rising edge-triggered flip-flop clocked by clk)
      639.6 ^ load_slew3126/Y (BUFx3_ASAP7_75t_L)
      760.1 ^ u_walker3/req_data[115] (walker)
     -255.0   library setup time
      -45.0   slack (VIOLATED)

The walker's timing model charged 255 ps of setup at its request pins,
because the placer had put the walker's input registers far from the west
edge, although every walker input and output is registered at the pin edge
by design. The output side had the same fault, with 131 to 219 ps from the
clock to ``resp_data``.

We added a floorplan hook (``flow/walker/port_registers.tcl``) that finds the
port registers from the port nets, through buffers and inverters, and fixes
each one in a 6 um band beside its pin before global placement. The walker
now keeps 100 ps behind each request and response pin and gives the top
870 ps, which the walker SDC and the floorplan note state. The floorplan
check gained a test that each port register lies at its pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - walker setup at ``req_*`` pins
     - 51 to 181 ps
     - 46 ps
   * - walker clock to ``resp_data``
     - 131 to 219 ps
     - 77 ps
   * - walker func WNS (w-place-3, w-place-4)
     - +7.3 ps
     - +18.8 ps
   * - top func WNS (t-place-2, t-place-3)
     - -45.0 ps
     - +31.9 ps
   * - top func TNS
     - -154.9 ps
     - 0

Left open: the top's dispatch fan-out delivers up to 390 ps of slew at some
row-2 request pins, above the walker pins' limit of about 310 ps, and its
repair stops once a path meets, so the row-2 arrivals sit 17 ps inside the
870 ps budget. Both are for the clock tree and repair stages.
