Walker setup repair at placement
================================

Run w-place-1 placed the walker on the designed floorplan with the stock
repair steps and missed setup in func by 54 to 97 ps. Every failing path ran
from the rule register (``u_rule_stage.rule_high[*]``) through the compare
and priority logic to the result register (``u_rule_stage.resp_data[*]``).
The cells on those paths were the weak sizes that synthesis picked against
its wire estimate, each driving 13 to 15 fF of wire across the 18 um rule
channel.

We added a ``repair_timing -setup`` step after the resize step of
placement (``flow/repair_setup.tcl``) and a 5% extra late derate in the
synthesis SDC only, so that synthesis sizes for the wire. The RTL did not
change.

.. list-table::
   :header-rows: 1

   * - Run
     - func WNS (ps)
     - TNS (ps)
   * - w-place-1
     - -97
     - not kept
   * - w-place-2
     - +99.8
     - 0

Not checked in these runs: the clock tree, hold after the tree, routing.
