Coverage closure
================

The sign-off coverage check counts the RTL lines and branches (both arms of
every ``if`` and ``?:``, every case item) that the bench runs reach together,
and asks for 90% of each at each level. The top is measured over the twelve
runs of the main bench, which since the closure runs also carry the five
directed protocol tests (``test=protocol``). The walker is
measured through the main bench, where its six instances count as one.

Starting figures
----------------

We ran the check at both levels at commit 2e9aecc, before any change to the
benches. The list of uncovered items was empty at both levels. At the top
the main bench alone reaches every line and branch, which is the figure that
binds at a release, because an extra bench does not count there.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - top
     - 591 of 591, 100%
     - 222 of 222, 100%
   * - walker
     - 400 of 400, 100%
     - 134 of 134, 100%

No test was added and nothing is excluded. With the protocol tests and the
rule-write timing in the main bench, signoff 1.6d counts 619 of 619 lines
and 236 of 236 branches at the top and 412 of 412 and 140 of 140 at the
walker (run w-signoff-5 and the top's bench run of the closure). The two default arms of the RTL
are legal cases and are reached: field codes 6 and 7 of a cut, and deep
bank 3 of the rule memory.

The bench targets of both levels now run coverage beside the bench and the
mutants. The check takes under a minute and runs beside the mutants, so the function
checks take about 3 min 45 s at the top and 70 s at the walker.

Mutants afterwards
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, caught
     - Control logic, caught
     - Survivors
   * - top
     - 27 of 30 (bar 26)
     - 18 of 20 (bar 14)
     - #2, #24, #25, #102, #108
   * - walker
     - 30 of 30
     - 20 of 20 (#108 set aside and redrawn)
     - none

The top's survivors are those of the last mutant run. Survivor #102 loads
the word register of context 5 in walker 3 in every cycle instead of only at
allocation. That register picks the 32 bits of a rule that a read returns,
and the rule port arbiter uses it only when it grants a read that had to
wait. The mutant can therefore show only in a read that is granted two or
more cycles after it was taken, with another word in the walker's input
register by then.

No input reaches that case. The rule port is busy only for a rule write, in
the cycle in which the walker takes it and in the next (the read-modify-write),
and the configuration decoder keeps rule writes to a walker at least four
cycles apart. A walker takes one request a cycle, so a rule read meets at
most one busy cycle and no other waiting read, and it is granted in the cycle
after it waited. The prover does not finish on a design the size of the top,
so #102 stays a survivor, and no test can catch it.

We checked this in a scratch copy of the RTL with a monitor on the state of
every context, over all sixteen bench runs. 605 rule reads waited one cycle
for the port (4 of them in context 5 of walker 3), and none waited two. The
same monitor reported two-cycle waits once the copy's arbiter was changed to
serve new reads ahead of waiting ones. The monitor is not kept in the
project.

The other four survivors are unchanged, and the open items give the reason
for each.
