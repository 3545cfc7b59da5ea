Sukhona-FC interface
====================

Sukhona-FC takes flow keys and configuration flits from the parser on one
128-bit valid/ready input, and returns lookup results and configuration
responses to the action stage on one 64-bit valid/ready output. Everything
below is seen at these ports, and is written so that a testbench can check
it without looking inside the block. The one clock is ``clk``. All ports are
synchronous to its rising edge.

Top ports
---------

All ports sit on the south edge, in the order of the table from west to
east, and each bus runs in bit order from west to east.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in``
     - in
     - 12
     - Scan chain inputs.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``rx_valid``
     - in
     - 1
     - A flit is offered on ``rx_data``.
   * - ``rx_data``
     - in
     - 128
     - Key flit or configuration flit.
   * - ``rx_ready``
     - out
     - 1
     - The block takes the flit at this edge if ``rx_valid`` is high.
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz, or 1.1 GHz (909 ps) on the 1.1 GHz grade
       (10 ns in scan shift).
   * - ``tx_ready``
     - in
     - 1
     - The action stage takes the word at this edge if ``tx_valid`` is high.
   * - ``tx_valid``
     - out
     - 1
     - A word is offered on ``tx_data``.
   * - ``tx_data``
     - out
     - 64
     - Lookup result or configuration response.
   * - ``scan_out``
     - out
     - 12
     - Scan chain outputs.

A transfer takes place at a rising edge of ``clk`` at which both valid and
ready are high. Once ``tx_valid`` is high, it stays high and ``tx_data``
stays unchanged until the transfer. The block accepts ``rx_valid`` and
``rx_data`` that change in any cycle, and never needs ``rx_data`` held.
``rx_ready`` may fall without a transfer.

Key flit
--------

A flit whose tag is not ``16'hFFFF`` is a key.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:112
     - tag, returned with the result
   * - 111:80
     - source IPv4 address
   * - 79:48
     - destination IPv4 address
   * - 47:32
     - source port
   * - 31:16
     - destination port
   * - 15:8
     - protocol
   * - 7:0
     - ingress virtual port

The tag ``16'hFFFF`` is reserved for configuration, so the parser never
issues it for a key. The block does not check that tags are unique.

Configuration flit
------------------

A flit with tag ``16'hFFFF`` is a configuration flit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:112
     - ``16'hFFFF``
   * - 111:108
     - opcode
   * - 107
     - half: 0 for the low 64 data bits of a write, 1 for the high
   * - 106
     - ``swap``
   * - 105
     - ``retired``
   * - 104:102
     - walker, for a read (0 to 5)
   * - 101:100
     - word, for a read: which 32 bits of the 128-bit object
   * - 99:90
     - address: node number in 98:90 with bit 99 zero, or rule row in
       99:92 and slot in 91:90
   * - 89:72
     - reserved, zero
   * - 71:64
     - sequence number
   * - 63:0
     - data, for a write or a walker mask write

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Command
     - Flits
   * - 1
     - node write
     - two, low half then high half
   * - 2
     - rule write
     - two, low half then high half
   * - 3
     - node read
     - one
   * - 4
     - rule read
     - one
   * - 5
     - walker mask write (release 1.1)
     - one
   * - 6
     - key mask read (release 1.4, 1.1 GHz top only)
     - one
   * - 0, 7 to 15
     - bad opcode, nothing is done
     - one

A write is taken from two flits. The low flit (half 0) carries the opcode,
address, sequence number, flags and data bits 63:0. The high flit (half 1)
carries data bits 127:64 and must repeat the opcode and address of the low
flit. Its other header fields are ignored. Key flits and reads may come
between the two flits of a write. Both halves of the 128-bit object are
written together once the high flit arrives, in every walker. A write of
node address 512 or above (bit 99 set) is taken as a pending low flit like
any other, and when its high flit arrives it writes nothing and returns
status 2 with the low flit's sequence number. It neither waits nor changes
the epoch, whatever its flags.

Every command returns exactly one response, with the sequence number of
the flit that opened it. Sequence numbers need not be unique, and each
command gets its own response. A command whose flits break the order below
returns status 3 and writes nothing:

- a high flit with no low flit pending, or whose opcode or address differ
  from the pending one, returns status 3 with the high flit's sequence
  number, and the pending low flit stays pending;
- a low flit that arrives while another low flit is pending returns
  status 3 for the pending one, which is dropped, and the new low flit
  becomes pending.

A status 3 response carries the opcode of the flit whose sequence number it
carries. A command answered with status 3 neither waits nor changes the
epoch, whatever its flags. A key, a read, a walker mask write, a key mask
read or a bad opcode between the two flits of a write leaves the pending
low flit pending.

A read carries no data. It names one walker and returns 32 bits of that
walker's copy of one node or rule: bits ``32*word+31`` to ``32*word`` of the
128-bit object. A read with walker 6 or 7, or of node address 512 or above,
returns status 2, reads nothing and takes no context. ``swap``, ``retired`` and half are ignored on
a read, and a read leaves a pending low flit pending.

Walker mask write
~~~~~~~~~~~~~~~~~

The walker mask write lets software take walkers out of key service and
put them back, for example a walker whose memories fail a check. It is the
change of release 1.1. Release 1.0 answered opcode 5 with status 1 (bad
opcode) and changed nothing.

The command is one flit. Data bits 5:0 are the key mask, and bit ``w`` set
lets walker ``w`` take keys. Data bits 63:6, half, ``swap``, ``retired``
and the walker, word and address fields are ignored. After reset all six bits are set.

A mask write is handled in order at the head of the input, like a read. It
waits at the head while the decoder's response queue is full, takes no
context, and leaves a pending low flit pending, which completes with its
high flit later as before. It returns one response with its sequence number
and opcode 5:

- status 0 once the mask is in force, so that every key taken at the head
  after the mask flit sees it;
- status 2 for a mask of zero, which changes nothing.

How keys are dispatched under the mask is given in section Dispatch and
order.

Key mask read
~~~~~~~~~~~~~

The key mask read returns the key mask, so that software can learn which
walkers take keys without writing the mask, for example a driver that
restarts or a check after a reset. It is the change of release 1.4 and
exists only on the top of the 1.1 GHz grade (``sukhona_fc_1100``). The
1.0 GHz grade and releases 1.0 to 1.3 of the 1.1 GHz grade answer opcode 6
with status 1 (bad opcode) and change nothing.

The command is one flit. Half, ``swap``, ``retired``, the walker, word and
address fields and the data are ignored. The read is handled exactly as a
bad opcode is. It is taken in order at the head of the input and waits
there while the decoder's response queue is full. It takes no context,
leaves the round-robin pointer where it stands and leaves a pending low
flit pending. It returns one response with its sequence number, status 0,
opcode 6 and the key mask in data bits 5:0, as the table Key mask read
response in section Output word gives.

The mask returned is the one in force when the read is taken at the head.
A mask write taken before the read is seen, even while its own response
still waits in the queue, and one taken after it is not. After reset the
read returns ``6'h3F``.

``swap`` and ``retired`` on a write
-----------------------------------

The block keeps a one-bit epoch, 0 after reset. Each key carries the epoch
in force when it is dispatched to a walker, and its result returns it. The
block counts, for each epoch, the keys of that epoch that have been
dispatched and whose results have not yet left the result queue for the
``tx`` output register. Reads are never counted.

- A write with ``swap`` set waits until the count of the previous epoch (the
  one that is not in force) is zero. It is then broadcast, and the epoch
  flips in the same cycle, so that every key dispatched afterwards carries
  the new epoch.
- A write with ``retired`` set waits until the count of the previous epoch
  is zero, and is then broadcast. The epoch does not change.
- With both flags set, the write waits once and then acts as a swap.

A write waits when its high flit is at the head of the input. While it
waits, nothing behind it is handled. Keys that are already dispatched go on
and return their results, so the wait ends by itself.

The configuration decoder has a response queue of four entries. A command
that needs a place in it waits at the head of the input while the queue is
full. These commands are a bad opcode or a key mask read, a walker mask
write, a read answered with status 2, a write's high flit, and a low flit
that arrives while another low flit is pending. Keys, reads with status 0
and a low flit with none pending do not wait for the queue.

Software builds a new subtree in nodes that no lookup can reach, points a
parent at it with one ``swap`` write, and writes the old subtree's nodes
and rules again only with ``retired`` set.

The epoch in a result is the dispatch epoch only. A key dispatched before
a swap may read the parent node either before or after the swap write, so
its result comes from either the old tree or the new tree, with the old
epoch. It never mixes the two, provided that software follows the rule
above: the new subtree is complete before the swap, and no node or rule
that the old tree can reach is written except with ``retired``. Software
keeps both trees' rule indices valid until the old epoch drains. A key
dispatched after a swap always reads the new tree.

Node format
-----------

Each walker holds 512 nodes of 128 bits. Node 0 is the root.

.. list-table::
   :header-rows: 1

   * - Bits
     - Inner node (bit 127 = 0)
     - Leaf (bit 127 = 1)
   * - 127
     - 0
     - 1
   * - 126:118
     - child base
     - ignored
   * - 117:115
     - cut 0 field
     - ignored
   * - 114:110
     - cut 0 shift
     - ignored
   * - 109:106
     - cut 0 width
     - ignored
   * - 105:103
     - cut 1 field
     - ignored
   * - 102:98
     - cut 1 shift
     - ignored
   * - 97:94
     - cut 1 width
     - ignored
   * - 93:8
     - ignored
     - ignored
   * - 7:0
     - ignored
     - rule row

Field codes are 0 source address, 1 destination address, 2 source port,
3 destination port, 4 protocol, 5 virtual port. Codes 6 and 7 read as a
field of value zero. For each cut, with the field value ``f`` (zero extended
to 32 bits), shift ``s`` and width ``w`` (width values above 8 are taken as
8, and the shift is used as given)::

    c = (f >> s) & ((1 << w) - 1)
    index = (c1 << w0) | c0
    child = base + index

A child above 511 ends the lookup with the error bit set. A lookup that has
visited 16 nodes without reaching a leaf also ends with the error bit set.
A lookup with an error returns hit 0 and rule index 0.

Rule format
-----------

Each walker holds 256 rule rows of four rules, in priority order: slot 0
wins over slot 1 and so on. A rule's index is ``4 * row + slot``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:96
     - source prefix
   * - 95:64
     - destination prefix
   * - 63:58
     - source prefix length; above 32 the slot is empty and never matches
   * - 57:52
     - destination prefix length; above 32 is taken as 32
   * - 51:36
     - source port
   * - 35:20
     - destination port
   * - 19:12
     - protocol
   * - 11:4
     - virtual port
   * - 3
     - source port wildcard
   * - 2
     - destination port wildcard
   * - 1
     - protocol wildcard
   * - 0
     - virtual port wildcard

A rule matches a key when the top ``length`` bits of each prefix equal the
key's address (length 0 matches every address), and each of the four other
fields is either a wildcard or equal to the key's field. At a leaf the four
rules of the row are compared and the first match wins. If none matches, the
result is a miss.

Output word
-----------

.. list-table:: Lookup result (tag is not ``16'hFFFF``)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - tag of the key
   * - 47
     - hit
   * - 46
     - error
   * - 45
     - epoch at dispatch
   * - 44:42
     - walker that served the key
   * - 41:10
     - zero
   * - 9:0
     - rule index, zero on a miss or an error

.. list-table:: Configuration response (tag ``16'hFFFF``)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - ``16'hFFFF``
   * - 47:40
     - sequence number of the command
   * - 39:36
     - status
   * - 35:32
     - opcode of the command
   * - 31:0
     - read data on a read with status 0, the key mask on a key mask read
       (next table), zero otherwise

.. list-table:: Key mask read response (release 1.4, 1.1 GHz top)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - ``16'hFFFF``
   * - 47:40
     - sequence number of the read
   * - 39:36
     - status, 0
   * - 35:32
     - opcode, 6
   * - 31:6
     - zero
   * - 5:0
     - key mask in force when the read was taken, bit ``w`` for walker ``w``

.. list-table:: Status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - bad opcode
   * - 2
     - bad address or walker, or a key mask of zero
   * - 3
     - write flits out of order

Dispatch and order
------------------

The input is handled strictly in order. Behind any flit that waits at the
head, the input register takes one more flit, whatever its kind, and
``rx_ready`` then stays low until the waiting flit is handled. Nothing
behind it is handled before it.

Keys are dispatched round robin over the walkers that the key mask
enables. A key goes to the first walker at or after the pointer, counting
up and from walker 5 round to walker 0, that is enabled and has a free
context, and the pointer then moves to the walker after the one chosen.
After reset the pointer stands at walker 0. Reads, mask writes and mask
reads do not move the pointer, and it may stand on a masked walker.

Each walker has ``CONTEXTS`` (12) contexts. A key or a read takes one; it is
given back when the result or read response leaves the result queue for the
``tx`` register. A key waits at the head of the input until some enabled
walker has a free context, even while a masked walker has one, and a read
waits until its own walker has one. A write goes to all six walkers at once
and takes no context. Reads of any walker and the broadcast writes are
served whatever the mask, so a masked walker's copy stays current and can
be read. Keys dispatched before a mask write finish on their walker, return
their results and count in their epoch as before.

With all six bits of the key mask set, as after reset, dispatch is that of
release 1.0.

Results leave in any order between walkers, and in the order of completion
within a walker, which need not be the order of dispatch. Responses from
the decoder's queue (every command but a read with status 0) leave in input
order, a write's at its high flit, and each leaves before the result of any
later key. The order of a
read's response with status 0 and the other responses is free. Otherwise
the order of a lookup result and a configuration response is free, except
as the table below states.

While ``tx_ready`` is low no word leaves, and the responses from the
decoder's queue collect inside the block. It holds six of them: two words
in the ``tx`` register (the one offered on ``tx_data`` and one behind it)
and four in the decoder's response queue. A seventh such command waits at
the head of the input until a word leaves. From an idle block with
``tx_ready`` held low, exactly eight flits are taken when the first seven
are one-flit commands that each need a place in the response queue (mask
writes, mask reads or bad opcodes), and the ninth flit waits. Lookup
results that reach the ``tx`` register take room from the responses, so
fewer flits are taken while keys are in flight.

With keys alone, an idle block with ``tx_ready`` held low takes exactly
76 keys when all six walkers are enabled: 12 for each enabled walker, two
whose results fill the ``tx`` register, one at the head and one in the
input register.

Where requests meet (every row that names a mask write is the change of
release 1.1, and every row that names a mask read is the change of
release 1.4 on the 1.1 GHz top):

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - key, then a write of a node or rule that it may read
     - either the old or the new contents
   * - write, then a key that reads that node or rule
     - the new contents
   * - write, then a read of the same object
     - the new contents
   * - read, then a write of the same object
     - the old contents
   * - two writes of the same object
     - the later one stays
   * - two rule writes of one row, back to back
     - both are kept; the input holds the second for up to four cycles
   * - ``swap`` or ``retired`` write while keys walk
     - the write waits as described above; its response follows every
       result of the previous epoch
   * - write, then a key
     - the write's response leaves before the key's result, by the order of
       the decoder's queue given above
   * - mask write, then a key
     - the key goes to a walker that the new mask enables, and the mask
       write's response leaves before the key's result
   * - key waiting at the head, then a mask write
     - the key is dispatched under the old mask once a walker enabled by
       that mask has a free context, and the mask write is handled after it
   * - mask write between the two flits of a write
     - the low flit stays pending and the mask write answers with its own
       sequence number. The write completes with its high flit as before.
   * - ``swap`` or ``retired`` write waiting at the head, then a mask write
     - the mask write waits behind it and takes force after the write is
       broadcast. A walker masked before the swap does not hold up the wait,
       because its keys still finish.
   * - mask write with the response queue full
     - the mask write waits at the head, with nothing behind it handled,
       until a response leaves. The old mask stays in force until then.
   * - keys in flight on a walker, then a mask write that masks it
     - they finish on that walker, return their results with their dispatch
       epoch and count in that epoch. The order of those results and the
       mask write's response is free. The walker takes no key after the
       mask write.
   * - mask write, then a read of a masked walker
     - the read is served by that walker with one of its contexts, as on an
       enabled walker
   * - mask write, then a write
     - the write goes to all six walkers, so a later read of a masked walker
       returns the new contents
   * - mask write, then a reset
     - all six walkers are enabled again, and a mask write's response that
       has not left is dropped, as section Reset gives
   * - mask write, then a mask read
     - the read returns the new mask, also while the write's response still
       waits in the response queue
   * - mask read, then a mask write
     - the read returns the old mask
   * - mask write of zero, then a mask read
     - the read returns the mask in force before the write
   * - mask read, then a key
     - the key is dispatched as if the read were not there, since the read
       takes no context and moves no pointer. The read's response leaves
       before the key's result, as a write's does.
   * - mask read while every context is taken
     - the read is taken and answered, since it needs no context
   * - mask read between the two flits of a write
     - the low flit stays pending and the read answers with its own
       sequence number. The write completes with its high flit as before.
   * - mask read with the response queue full
     - the read waits at the head until a response leaves, and nothing
       behind it is handled before it
   * - mask read, then a reset
     - a read's response that has not left is dropped, as section Reset
       gives

A write's response is queued when the write is broadcast to the walkers.
Every walker has then finished the write before any key taken after it
reaches that memory, so the response means that the write is in force.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - lookup latency, idle block, tree eight deep, walkers 0 to 3
     - 40 cycles
   * - lookup latency, idle block, tree eight deep, walkers 4 and 5
     - 42 cycles
   * - bound on the idle lookup latency
     - 43 cycles
   * - added latency for each further node visited
     - 4 cycles (the node visit loop)
   * - lookup that ends in an error after ``v`` visits, idle block
     - 2 cycles more than a hit of depth ``v``
   * - sustained rate, trees eight deep, keys offered every cycle, all six
       walkers enabled
     - 0.75 lookups a cycle, 750 M lookups/s at 1.0 GHz and 825 M
       lookups/s at 1.1 GHz
   * - sustained rate, as above, one walker masked
     - 0.625 lookups a cycle, 625 M lookups/s at 1.0 GHz and 687.5 M
       lookups/s at 1.1 GHz (the node read port of each enabled walker
       binds)
   * - rule writes to one walker
     - at most one every four cycles
   * - lookup held back by configuration traffic to its walker
     - for trees eight deep, result within 42 cycles after the edge that
       handles the last flit of that traffic (writes, and reads of that
       walker), which is 43 cycles after the edge that takes that flit where
       it does not wait
   * - initialisation after reset
     - ``rx_ready`` rises 256 to 270 cycles after the first edge that
       samples ``rst_n`` high

A latency of ``L`` cycles means that a key taken at edge 0 has its result on
``tx_data``, with ``tx_valid`` high, from just after edge ``L``, so that the
earliest transfer of the result is at edge ``L+1``. The idle latency for a
tree of depth ``d`` is ``L - 4 * (8 - d)``.

Reset
-----

``rst_n`` is synchronous and active low. It must stay low for at least 8
rising edges of ``clk``. The first edge that samples it low starts the reset:
``rx_ready`` and ``tx_valid`` are low from just after that edge until the
reset has ended and the walkers have swept their memories, so no transfer
takes place in either direction. A transfer at that first edge is the last
one before the reset: a flit taken there is dropped, and a word given there
has been delivered. During reset:

- all contexts, credits, queues, the pending low flit, waits and the epoch
  (back to 0) are cleared, the key mask enables all six walkers again, and
  keys and commands in flight are dropped without a result or response;
- node and rule memories keep their contents. After reset each walker
  writes every node and every rule: node 0 becomes a leaf of row 0, every
  other node becomes zero (an inner node whose child is node 0), and every
  rule slot becomes empty. Exactly, node 0 reads ``{1'b1, 127'b0}`` and every
  rule reads source length 63 with all other bits zero. A lookup then
  returns a miss.

``rx_ready`` rises once every walker has finished its sweep. Counted as
latency is, it rises 256 to 270 cycles after the first edge ``H`` that
samples ``rst_n`` high: the first edge that can take a flit is at most
``H+271``. The software must load the
tree again after every reset.

Scan
----

In shift mode (``scan_en`` high, ``clk`` at 10 ns), each ``scan_in[i]`` shifts
into chain ``i`` and ``scan_out[i]`` gives its last flop. The memories are
neither read nor written while ``scan_en`` is high. Chain ``2w`` runs through
two chains of walker ``w`` and chain ``2w+1`` through its other two, each
followed by a segment of the top's own flops. In functional mode
``scan_out`` carries the chains' last flops and has no defined value.

Reset does not clear the last flop of a chain, so after reset and before
the first shift ``scan_out`` has no defined value either, and a four-state
simulation shows it unknown. ``scan_out`` is scan data, not a control
output. Its values are defined only as they are shifted out with
``scan_en`` high, from the chains' contents and ``scan_in``.
