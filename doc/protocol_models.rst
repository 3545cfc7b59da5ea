Protocol models
===============

Sukhona-FC keeps six copies of the tree in step while the host rebuilds it
under traffic, so the epoch rules at the top and the order of writes, reads
and lookups inside a walker decide whether a lookup is correct. We check
both with two Murphi models, run by Rumur. The first is a message model of
configuration flits, epochs, credits and the result merge. The second is a
cycle-by-cycle model of one walker's issue, node write, rule
read-modify-write and leaf read pipeline. Both follow the Sukhona-FC
interface and the Walker partition ports documents, and each model is at the
smallest size at which its requests collide.

Running them
------------

``make model`` translates both models into ``build/murphi/``, compiles them
with ``gcc -O2 -mcx16`` and runs them on 4 threads. It fails when either
model reports an error, and prints the cover counts, the state count and
the run time of each. ``make model-faults`` rebuilds the models with seeded
faults and fails unless every one of them fails with the expected message.
``make model-spacing`` runs only the rule-write spacing fault. These targets
live in ``murphi/model.mk`` and run outside CI. Rumur is the Debian package
``rumur``.

Configuration and epoch model
-----------------------------

The model in ``murphi/config_epoch.m`` holds two walkers of two contexts
each, a root node and three subtree slots. The host builds tree ``g+1`` in
the slot of tree ``g-2`` and then swaps the root to it, and it sets
``retired`` on the subtree write or not. In between it sends keys and reads
of the root to either walker. Each flit waits at the head of the input until
the top takes it.

The top takes a key or read when the walker has a credit, assembles a write
from its low and high flits, and holds a ``swap`` or ``retired`` write until
the counter of the previous epoch is zero. The counters are keys only, three
bits wide as the package computes them for this size, and fall when a result
leaves its merge FIFO for the tx register. The action stage may hold
``tx_ready`` low for any time.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Kind
   * - A key reads the root of the tree in force at its dispatch or of the
       next tree, never an older one or one two swaps later.
     - data
   * - A lookup finds its subtree slot holding the tree that its root named.
     - data
   * - A read returns the value of the last write taken before it.
     - data
   * - When a ``swap`` or ``retired`` write is broadcast, no result of the
       previous epoch is still in a context or merge FIFO. The tx register
       and its skid stage keep order, so the write's response follows every
       such result at the port.
     - order
   * - Credits equal ``CONTEXTS`` less the keys and reads in hand, and no key
       or read reaches a walker without a free context.
     - ownership
   * - An in-flight counter never wraps or falls below zero.
     - ownership
   * - The head of the input is always taken in the end, and no state is
       stuck.
     - deadlock

Nine covers show that the model reaches the cases of interest, among them a
waiting ``swap``, a waiting ``retired`` write, a key of the old epoch that
takes either tree, an old result held in a full merge FIFO behind a stalled
tx register, every key of the block in one epoch, and a read between the
two flits of a write. A cover that is never hit fails the run.

The model leaves out the timing inside a walker, which the pipeline model
covers, and a walker applies a broadcast write at once. It also leaves out
flits out of order (status 3), bad opcodes and addresses, reset and the
sweep, reads of the subtree slots, and a write with both flags, which waits
in the same way as a swap. Dispatch may pick any walker with a credit,
which includes the round robin of the interface. The response queue has one
entry and the tx path one register.

Walker pipeline model
---------------------

The model in ``murphi/walker_pipeline.m`` advances one walker by one clock
edge per step. Its tables are three contexts with their state, the write
port register, the issue register, the node SRAM stage, the node register,
the rule address register, the rule SRAM stage, the rule register, the
queue of rule read-backs and the round-robin pointer of the rule port. The
node memory holds an inner root whose child is a leaf, and the rule memory
holds the two rules of one half row. In each edge the top may send one
request, with at most three keys and reads in hand. Rule writes come at
least four edges apart with an edge between them that carries no request,
as the low flit of a write gives at the top. The credit of a context
returns as soon as its response is in the result register, earlier than the
top returns it, so the walker sees more traffic than the top can send.

A request is captured at edge 0. The model uses these edges:

.. list-table::
   :header-rows: 1

   * - Request
     - Edges after capture
   * - key
     - context at 1, issue at 2, node SRAM at 3, node register at 4, cut
       at 5, next issue at 6, leaf cut at 9, rule SRAM at 10, rule register
       at 11, result register at 12
   * - node write
     - write port register at 1, issue slot at 2, node SRAM write at 3
   * - node read
     - context and write port register at 1, issue slot at 2, node SRAM at
       3, data into its context at 5, result register when free
   * - rule write
     - half-row read loaded at 1, rule SRAM at 2, rule register at 3,
       merged write-back loaded at 4, rule SRAM write at 5
   * - rule read
     - context at 1, rule port once every earlier write-back is loaded,
       result register three edges later

The rule port gives the read-modify-write its two edges, then the oldest
rule read-back, then the waiting leaves in round robin, and last the leaf
at the cut stage.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Kind
   * - A key reads the root and the rule row only after every node or rule
       write captured before it has landed.
     - data
   * - A node or rule read-back sees every write captured before it and no
       write captured after it.
     - order
   * - Once no rule write is pending, each rule holds the value of the last
       rule write to it.
     - data
   * - Two users never meet at the rule port or the write port, and a
       request never arrives without a free context.
     - ownership
   * - A waiting leaf is passed by each other context at most once, and gets
       the rule port in the end.
     - deadlock

Eight covers show, among others, a key at its root waiting for a node write
still in flight, a rule write captured as the previous write-back takes the
port, a leaf waiting for the read-modify-write, two leaves waiting at once,
and a node write taking the issue slot from a ready context.

The model leaves out the depth limit, trees that change shape, more than
one rule row and the other half row, the compares, the bank selects, the
sweep after reset and scan. Every one of these is data or timing that the
checks above do not depend on.

Results
-------

The two models run on 4 threads and the faults on one. A fault run passes
when it fails with the outcome given.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Outcome
   * - configuration and epoch model
     - 5,417,288
     - 69 s
     - no error, all covers hit
   * - walker pipeline model
     - 5,738,976
     - 65 s
     - no error, all covers hit
   * - rule writes two edges apart
     - 94,937
     - 1 s
     - a rule write is lost
   * - rule writes three edges apart
     - 3,760
     - 0 s
     - a write-back meets the next read at the rule port
   * - no free bus cycle between rule writes
     - 664,180
     - 16 s
     - a rule read-back returns a later write
   * - node write waits for a free issue slot
     - 93,288
     - 2 s
     - a later key reads the old root
   * - reads counted in the epoch counters
     - 182,132
     - 3 s
     - stuck, a ``retired`` write waits forever
   * - counters one bit narrower
     - 557
     - 0 s
     - a counter wraps
   * - counter falls on arrival at the merge
     - 69,349
     - 1 s
     - a ``retired`` write is released ahead of an old result
   * - host swaps before the subtree is written
     - 1,214
     - 0 s
     - a lookup mixes two trees
   * - write applied at its low flit
     - 969
     - 0 s
     - a read between the flits returns the new value

What we had to decide
---------------------

- A ``swap`` or ``retired`` write waits when its high flit is at the head of
  the input. The low flit never waits, and keys and reads between the two
  flits go on.
- The write response queue is finite. A write waits at the head until the
  queue has a free entry.
- A node read takes the issue slot at edge 2 through the write port, as a
  node write does. If it went through the scheduler, a node write captured
  one edge later could take the slot first, and the read would return the
  later write.
- The read-modify-write holds the rule port only at edges 1 and 4 after
  capture. Leaves and read-backs may use edges 2 and 3.
- A rule read-back waits until every earlier write-back has been loaded,
  then takes the rule port in request order, ahead of leaves and behind the
  read-modify-write.
- Node read data waits in its context when the rule stage fills the result
  register in the same edge.
- Waiting leaves go before a new leaf from the cut stage, in round robin.

Findings
--------

Each finding ends with a directed test at the top ports.

Rule-write spacing (design review, row 1). With rule writes two edges apart,
the second read-modify-write reads the half row before the first has written
it back, and writes the old rule back with its own. At three edges apart the
first write-back and the second read need the rule port in the same edge.
Four edges is the smallest spacing that works. The test writes rules 0 and 1
of one row with all four flits back to back, reads both back from every
walker and sends a key that only rule 0 matches. Both reads return the new
rules and the key hits rule 0.

Read-back between rule writes. A read-back stays in order only because two
rule writes to a walker always have a cycle between them without a request
to that walker, which the low flit of the second write gives. With rule
writes four edges apart and three read-backs of rule 0 in the three edges
between, the third read-back is pushed behind the second write's write-back
and returns the new rule 0. The Walker partition ports document should state
this input rule beside the four-cycle spacing. The test writes rule 1 of a
row, sends the low flit of a write of rule 0 of the same row, reads rule 0
from one walker three times and then sends the high flit. All three reads
return the old rule 0, and a read after the high flit returns the new one.

Node write ahead of issue. If a node write waited for an issue slot that no
ready context wants, a key captured one edge after it could be issued first
and read the old root. The test keeps keys walking in every walker, writes
the root and sends at once a key that only the new root leads to a hit.

Reads in the epoch counters (design review, row 2). If a read is counted,
the sequence of a read, a subtree write, a swap and a ``retired`` write
leaves the ``retired`` write waiting forever, and the input stalls for good.
The test sends that sequence and then keys. The ``retired`` write's response
arrives and every key completes.

Counter width (design review, row 3). A counter one bit narrower than
``$clog2(6*CONTEXTS+1)`` wraps when every credit of the block holds a key of
one epoch. The test runs at ``CONTEXTS`` 12, holds ``tx_ready`` low, sends 72
keys, a swap and a ``retired`` write, and then raises ``tx_ready``. The
write's response comes after all 72 results.

Decrement at the merge FIFO exit (design review, row 10). If the counter
fell when a result reached its merge FIFO, a key of the old epoch could sit
in the FIFO behind a held tx register while a ``retired`` write is released.
The test holds ``tx_ready`` low, sends a key, a subtree write, a swap and a
``retired`` write, and then raises ``tx_ready``. The key's result leaves
before the ``retired`` write's response.

Write at the high flit. A read between the two flits of a write returns the
old value. The test sends the low flit of a swap, reads the root from each
walker, sends the high flit and reads again. The first reads return the old
root and the last the new one.

Leaf behind configuration traffic. A leaf can wait for as long as the host
keeps the rule port of one walker full with a rule write and two read-backs
in every four cycles, because the read-modify-write and the read-backs go
first. This needs about four read-backs in flight, more contexts than the
model holds, so it comes from working the edges above by hand. It is not a
deadlock, because the leaf gets the port when the burst ends. The test holds
that pattern for 100 cycles with a key in flight on the same walker, and
checks that the key's result comes within 43 cycles after the last
read-back.
