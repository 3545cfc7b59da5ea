Walker partition ports
======================

Every walker input and output is registered at the pin edge. The request
bus is shared by all six walkers: the top drives one payload and a separate
``req_valid`` for each walker. A key or read goes to one walker, a write to
all six in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already piped by the top
   * - ``req_valid``
     - in
     - 1
     - a request for this walker is on the ``req_`` fields
   * - ``req_kind``
     - in
     - 3
     - 0 key, 1 node write, 2 rule write, 3 node read, 4 rule read
   * - ``req_addr``
     - in
     - 10
     - node number in 8:0, or rule row in 9:2 and slot in 1:0
   * - ``req_word``
     - in
     - 2
     - for a read, which 32 bits of the 128-bit object
   * - ``req_epoch``
     - in
     - 1
     - for a key, the dispatch epoch
   * - ``req_tag``
     - in
     - 16
     - for a key its tag, for a read the top's own tag, echoed back
   * - ``req_data``
     - in
     - 128
     - for a key the key in 111:0 (as ``rx_data[111:0]``), for a write the
       object
   * - ``resp_valid``
     - out
     - 1
     - a result or read response is on ``resp_data`` for this one cycle
   * - ``resp_data``
     - out
     - 64
     - see below
   * - ``resp_init_done``
     - out
     - 1
     - the sweep after reset has finished
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

.. list-table:: ``resp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - ``req_tag`` of the key or read
   * - 47
     - hit
   * - 46
     - error
   * - 45
     - ``req_epoch`` of the key
   * - 44
     - 1 for a read response, 0 for a lookup result
   * - 43:42
     - zero
   * - 41:32
     - rule index
   * - 31:0
     - read data

A walker never has more than ``CONTEXTS`` keys and reads in hand, because
the top gives it no more than that many credits. Keys and reads each hold
a context from the edge after the request is captured until their response
is in the result register. ``resp_valid`` has no ready: the top's merge
queue for each walker holds ``CONTEXTS`` entries.

Walker pipeline
---------------

Edges are counted from the edge at which the request is captured in the
walker's input register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - request captured in the input register
   * - 1
     - key, tag and epoch written into a free context, next node 0
   * - 2
     - issue: the scheduler picks a ready context and registers its node
       address and key in the issue register
   * - 3
     - the node SRAMs capture the address
   * - 4
     - 2:1 deep-bank mux into the node register, key carried beside it
   * - 5
     - cut: child address (or rule row at a leaf) back into the context;
       the context is ready again at the next edge
   * - 1 + 4k
     - end of visit k; a tree eight deep ends at edge 33 with the rule row
   * - 34
     - the rule SRAMs capture the row
   * - 35
     - 4:1 deep-bank mux into the rule register, key carried beside it
   * - 36
     - four compares and the priority pick into the result register, which
       drives ``resp_valid`` and ``resp_data``

The leaf visit's cut stage loads the rule address register directly when
the rule port is free. The rule port gives a read-modify-write priority over
leaf reads, and a leaf that finds the port busy waits in its context and is
picked again by the rule port's own arbiter.

Writes at the walker:

- node write: both wide banks of the addressed deep bank are written at
  edge 2, in place of an issue. The issue slot is lost, so a key that
  arrives later reads the new node.
- rule write: a read-modify-write of the 256-bit half row that holds the
  slot, since the macro has no bit mask. It reads the half row, merges the
  new rule into it and writes it back, and is done within six edges of
  capture. Leaf reads wait while the port is busy. The top spaces rule
  writes by at least four cycles, so one is in flight at a time.
- node read and rule read take a context like a key and read the object
  in order behind earlier writes. A node read takes the issue slot at edge
  2 through the write port, as a node write does, so that a later node
  write cannot overtake it. Its word then reaches the result register
  through the rule port. A rule read goes to the rule port ahead of leaf
  reads.
- the top sends at least one cycle with no request to a walker between two
  rule writes, which the low flit of every write gives. The four-cycle
  spacing alone does not keep rule reads in order: three reads squeezed
  between two rule writes four edges apart would let the third return the
  later write's data. An assertion in the walker fires if this input rule
  is broken.
- when read data and a lookup result want the result register in the same
  cycle, the lookup result goes first and the read waits in its context.
  At the rule port the write port goes first, then waiting rule reads, then
  a new rule read, then the leaf from the cut stage, then waiting leaves by
  lowest context index. A waiting leaf can therefore wait as long as
  configuration traffic keeps the port busy, which ends when that traffic
  stops.
- after reset, the sweep writes all node and rule words, 256 cycles, and
  then raises ``resp_init_done``.

Port budgets of the 1.1 GHz grade
---------------------------------

At 909 ps the walker keeps its ports and port registers, but its request and
response budgets are no longer a share of the cycle. They are the top's
spine as built. The maximum input delay is the latest arrival that the top
delivers at a request pin at SS, and the maximum output delay is the time
that the top needs after a response pin to reach its merge queue or spine
register, setup included. Both count from the clock at the walker's
reference register, the one that the walker's own sign-off takes as nearest
its mean clock arrival, and both leave the clock uncertainty out. The
walker's constraints add their own 30 ps of setup uncertainty, so it is
counted once.

Measurement
~~~~~~~~~~~

The grade's levels have no sign-off runs yet, so we measured the spine on
the released layouts of the 1.0 grade, the walker and the 1.0 top of sign-off
run s-4. ``scripts/spine_arrival.tcl`` links both final netlists with their
extracted wires, one corner a session, in functional mode under the top's
1.0 constraints. Arrivals are read at the walker cells behind each request
pin, and required times at the walker's own driver of each response pin, so
the whole wire of both levels counts against the top. The script stops when
a file is missing, a loaded driver has no extracted wires or a pin has no
path. ``resp_data[43:42]`` are tied to zero and carry no path.

.. list-table:: Spine at the walker pins, run s-4 (ps from the walker's reference register)
   :header-rows: 1

   * - Copy
     - Row
     - Latest request, SS
     - Earliest request, SS
     - Earliest request, FF
     - Top's need after a response, SS
   * - ``u_walker0``
     - 1
     - 330.7
     - 65.8
     - 27.2
     - 597.4
   * - ``u_walker1``
     - 1
     - 331.0
     - 60.5
     - 23.7
     - 595.3
   * - ``u_walker2``
     - 2
     - 538.6
     - 177.2
     - 93.4
     - 605.3
   * - ``u_walker3``
     - 2
     - 539.3
     - 136.2
     - 73.5
     - 556.7
   * - ``u_walker4``
     - 3
     - 321.2
     - 48.7
     - 30.6
     - 358.5
   * - ``u_walker5``
     - 3
     - 321.5
     - 59.8
     - 34.0
     - 334.9

The latest request is ``req_data[86]`` of the row 2 walkers, which the
dispatch register reaches through an inverter and five buffers along the
spine. The largest
need is that of ``resp_valid`` of ``u_walker2`` into its merge queue. The
earliest request is ``req_valid`` of ``u_walker1`` at FF. In this layout the
mean clock of the walker's 226 port registers is 4.5 ps ahead of the
reference register at SS and 3.6 ps behind it at FF. Counted from the port
registers, the latest request is 543.8 ps and the largest need 600.8 ps.

Measurement on the grade's layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first budgets, 545 ps in and 610 ps out, came from the run above. The
same script on the grade's first signed-off layouts (walker run
w1100-signoff-2, top run t1100-signoff-1, ``make spine-arrival GRADE=1100``)
read later figures, because the grade's top is repaired against the
walker's timing model, in which the walker's budgets do not appear, and its
repair stops once a path meets.

.. list-table:: Spine at the walker pins, grade layouts (ps from the walker's reference register)
   :header-rows: 1

   * - Copy
     - Row
     - Latest request, SS
     - Earliest request, SS
     - Earliest request, FF
     - Top's need after a response, SS
   * - ``u_walker0``
     - 1
     - 368.8
     - 63.8
     - 25.3
     - 587.5
   * - ``u_walker1``
     - 1
     - 370.7
     - 53.7
     - 20.7
     - 650.7
   * - ``u_walker2``
     - 2
     - 609.5
     - 146.3
     - 71.3
     - 610.0
   * - ``u_walker3``
     - 2
     - 601.2
     - 155.4
     - 91.2
     - 569.5
   * - ``u_walker4``
     - 3
     - 317.9
     - 48.8
     - 31.5
     - 487.6
   * - ``u_walker5``
     - 3
     - 330.2
     - 60.2
     - 26.8
     - 324.1

There the walker's reference register is clocked 5.9 ps after the mean of
its port registers at SS. Counted from the port registers, the latest
request is 615.4 ps and the largest need 644.8 ps.

Budgets
~~~~~~~

Each maximum is the worst copy of the grade's layouts rounded up to 5 ps
over the larger of the two references. The minimum input delay stays at
20 ps as in the 1.0 grade, 0.7 ps below the earliest measured request at FF
(``req_valid`` of ``u_walker1``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay, min and max (ps)
     - Driver and load
   * - ``rst_n``, ``req_*``
     - 20 and 620
     - ``BUFx4_ASAP7_75t_L``
   * - ``resp_*``
     - 0 and 655
     - 10 fF
   * - ``scan_en``, ``scan_in``
     - 20 and 350
     - ``BUFx4_ASAP7_75t_L``
   * - ``scan_out``
     - 0 and 350
     - 10 fF

``make spine-arrival`` holds each grade's measured spine to these
budgets and runs in ``make signoff``. It fails when the latest request at
SS comes after the walker's maximum input delay, when the top needs more
after a response pin at SS than the walker's output delay leaves, or when
the earliest request at FF comes before the minimum input delay. Each
limit is read, port by port, from the constraints that the walker's own
sign-off run applied, so the bars follow the walker of the grade.

Behind its pins the walker keeps the rest of the 909 ps cycle. Its
slow-corner timing model needs 46 ps from a request pin to setup, with
hold buffers of about 80 ps in front, and 77 ps from the clock to a response
pin. Flat timing on the released layouts of run s-4 gives the walker's real share on the
worst paths. On the request side it is 186.0 ps from the pin to the setup
of ``in_data[86]``, with the hold buffers and the capture register's early
clock against the reference. On the response side it is 140.5 ps from the
reference to the walker's driver of ``resp_valid``, with the port register's
late clock.

.. list-table:: Walker slack at 909 ps, SS
   :header-rows: 1

   * - Side
     - Left to the walker (ps)
     - Need, timing model (ps)
     - Slack (ps)
     - Need, flat timing (ps)
     - Slack (ps)
   * - request
     - 909 - 30 - 620 = 259
     - 46 + 80 = 126
     - 133
     - 186.0
     - 73.0
   * - response
     - 909 - 30 - 655 = 224
     - 77
     - 147
     - 140.5
     - 83.5
