Mutant runs
===========

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and the bars ask that 26 and 14 of them be caught.
Both levels passed the bars from the first run, but survivors showed what the
bench did not test.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Top survivors
     - Walker survivors
   * - first run with the bench
     - 05954eb
     - 7
     - 6
   * - after the prefix, half-row and error-fill tests
     - d750f75
     - 6
     - 1
   * - after the rule-port test
     - ba3616c
     - 5
     - 0
   * - protocol tests in the main bench, run h_bench/mut
     - bench change on 8e74296
     - 5
     - 0

The first walker survivors named a stuck node address bit 8 in the issue
mux, so no lookup had walked through nodes 256 to 511, and a stuck bit of the
prefix length compare, so not every prefix length had been tried on both
sides of its end. The ``compare`` run now walks every lookup through the
second deep bank and gives each slot every length from 0 to 32. The
``rule_port`` run makes rule reads and leaves wait for the rule port while
other contexts are busy.

The five top survivors change no port behaviour under the interface
document's rules. Each is answered by the rule that hides it and the bench
check that holds the block and the bench to that rule, because the RTL is
frozen and no legal input shows them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Rule that hides it
     - Check
   * - #2, walker 1
     - a rule read that waited for the port is also marked as a lookup, so
       the walker's response carries hit and rule index bits
     - a configuration response holds only the tag, sequence number,
       status, opcode and read data (Output word), and the merge takes a
       read's response from those fields alone
     - every response is compared with the model in all 64 bits
   * - #24, walker 0
     - the sweep enables rule bank 0, half 0, in rows 64 to 255 of the
       count instead of rows 0 to 63, so each of its rows is written empty
       three times, later
     - after reset every rule slot reads empty, and nothing is read before
       ``rx_ready`` rises (Reset)
     - the ``config`` run reads every node and every rule once after the
       sweep, spread over the walkers and words, and every run checks that
       ``rx_ready`` rises 256 to 270 cycles after reset
   * - #25, walker 3, and #108, walker 4
     - ``rule_node_read`` and ``memory_error`` lose their reset and clear
       one edge into the reset instead of at its first edge
     - ``rst_n`` stays low for at least 8 edges (Reset), so both are clear
       long before the reset ends
     - the bench asserts that every reset it applies is at least 8 edges
       long, and the ``reset`` run applies exactly 8
   * - #102, walker 3
     - the word register of context 5 is loaded in every cycle, so a rule
       read that is granted two or more cycles after it was taken returns
       the word of a later request
     - rule writes reach a walker at most one every four cycles (Timing at
       the ports), and a write takes two input flits, so a rule read waits
       at most one cycle for the rule port (see below)
     - the ``config`` run measures the broadcast spacing of back-to-back
       rule writes from their responses and fails below four cycles

A rule read waits only while the rule port is busy with a rule write, in the
cycle in which the walker takes the write and the next, or while an earlier
read waits. For a read to wait two cycles, reads would have to fill every
cycle between two rule writes of a walker, so that a waiting read meets the
second write. The input takes one flit a cycle, and the low flit of the
second write needs one of the three cycles between the writes, so that cycle
carries no read, the chain of waiting reads ends there and every read is
granted in its first waiting cycle. The run record "Coverage closure" shows
the same with a monitor, which saw two-cycle waits only once the arbiter of a
scratch copy served new reads ahead of waiting ones.

The rerun (run h_bench/mut, ``--only bench,mutants``) drew the same 50
mutants, and the same five survive:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - all modules
     - 27 of 30, 90%
     - 85%
     - #2, #24, #25
   * - control logic
     - 18 of 20, 90%
     - 70%
     - #102, #108

The main bench alone gives both figures, which is what binds at a release.
The walker's run (h_bench/walker_fn) caught 30 of 30 and 20 of 20, with #108
of its own draw set aside by the sign-off command's rule for RAM pins.

Rule read checks
----------------

The bench now checks the rule that hides #102 at the ports. A rule read
whose take is followed by takes on the next two edges has left the rx
register at once, so its response is due 9 cycles later from walkers 0 to
3 and 11 from walkers 4 and 5 (the idle latencies of release 1.0), with one
cycle allowed for a wait on the rule port. Past that the output must not go
idle before the response leaves (``rule_read_wait``), and a later rule
read of the same walker must not leave first (``rule_read_order``). All
twelve runs pass on the release RTL.

#102 alone still survives, because no legal input makes a rule read wait
two cycles, as argued above. In scratch copies of the RTL, an arbiter that
serves new reads ahead of waiting ones failed ``rule_read_order`` in the
config, rule_port and protocol runs, where the release bench had passed
all twelve, and an arbiter that holds a waiting read one cycle more failed
``rule_read_wait`` in config, reset and rule_port. With the first of these,
#102 also fails the response data check of rule_port.

The release 1.1 bench (``eco/bench.patch``) on the patched RTL caught 27 of
30 and 18 of 20, the same five survivors, all in the unchanged walker. Its
draw placed no mutant in the mask logic. A draw with ``--seed 2`` caught 29
of 30 and 20 of 20; its survivor, walker 0's rule address bit 5 stuck at 1,
led to a config section that writes and reads objects one address bit apart
in every bank, which fails on that mutant applied by hand.

The seed 2 draw was then run again on the bench with that section (run
e-mutants-seed2, ``--only mutants --seed 2``). It drew the same 50
mutants and caught 30 of 30 and 20 of 20, with no survivor. The rule address
bit (#1) now fails the ``config`` run. As in the first run of this draw, #11
was set aside by the sign-off command's rule for changes that show only in
scan mode.
