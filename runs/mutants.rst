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

The first walker survivors named a stuck node address bit 8 in the issue
mux, so no lookup had walked through nodes 256 to 511, and a stuck bit of the
prefix length compare, so not every prefix length had been tried on both
sides of its end. The ``compare`` run now walks every lookup through the
second deep bank and gives each slot every length from 0 to 32. The
``rule_port`` run makes rule reads and leaves wait for the rule port while
other contexts are busy.

Four top survivors change no port behaviour under a legal reset, and the
open items give the reasoning for each. One (a waiting rule read's word in
one context) still needs a test that makes a read wait two cycles there.
