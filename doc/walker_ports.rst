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
