Release 1.0
===========

Release 1.0 is commit 487d744. The commits after it change only the
README, the documents and these records. Run s-3 cloned that commit into an empty
folder, with an empty ``build/``, and ran::

  make signoff SIGNOFF_FLAGS=--release

which rebuilt both levels from the RTL to GDS, ran the sign-off command with
its release bars on the walker and then on the top, and then the project's
own checks. It took 41 minutes on 15 cores (15:09 to 15:50 UTC). Every
timing figure rests on the SRAMs' typical-only views and is an estimate.

Verdicts
--------

::

  SIGNOFF PASS walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sukhona_fc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``report.json`` files record ``"release": true``. Nothing failed, so
there is no failing line to record. The checks that did not apply, with the
sign-off command's reasons:

- ``frozen``: the configuration freezes nothing.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no committed view is listed.
- ``levels`` (walker only): no macro of the walker is a hardened block.
- ``faults``: no project fault is listed.

The release bars leave extra benches out. The main bench carries the
protocol tests (``+test=protocol``), and the release run's ``bench`` check
passed 15 of 15 items at both levels.

Summary of the project's steps::

  SIGN-OFF SUMMARY
  walker-final       pass
  top-final          pass
  walker-signoff     pass SIGNOFF PASS
  top-signoff        pass SIGNOFF PASS
  walker-scan-shift  pass
  top-scan-shift     pass
  top-four-state     pass
  flat-timing        pass
  ir-total           pass
  targets            pass
  macro-map-check    pass
  views              pass
  views-compare      pass

Main figures
------------

Each sign-off figure of run s-3 equals that of w-signoff-6 and t-signoff-3
at the same commit (only the simulators' run times differ), so the layouts
rebuilt the same from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Walker
     - Top
   * - setup, func SS
     - +49.2 ps
     - +146.3 ps
   * - hold, func FF
     - +12.5 ps
     - +10.0 ps
   * - setup, shift SS
     - +9,049.2 ps
     - +4,895.0 ps
   * - clock insertion, SS
     - 298.4 ps
     - 567.5 ps
   * - static drop, VDD
     - 0.367%
     - 1.452%
   * - power, SS
     - 102.4 mW
     - 623.0 mW
   * - die area
     - 33,199 um2
     - 247,968 um2
   * - placed cells
     - 18,799
     - 20,844 (133,638 for the block)
   * - DRC violations
     - 0
     - 0

Excerpts of the own checks
--------------------------

Flat timing, both routed netlists with their extracted wires, ports
included::

  flat func SS: setup WNS 96.6 ps, TNS 0.0 ps, hold WNS 30.1 ps, TNS 0.0 ps
  flat func FF: setup WNS 318.0 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
  flat shift SS: setup WNS 4897.4 ps, TNS 0.0 ps, hold WNS 30.1 ps, TNS 0.0 ps
  flat shift FF: setup WNS 5268.0 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
  crossing func SS setup: 224.3 ps from u_walker2/u_rule_stage.resp_valid$_SDFF_PP0_/QN to u_result_merge.g_queue[2].u_queue.storage[0][11]$_DFFE_PP_/D

Static drop of both levels::

  VDD: walker 0.367% (2.31 mV at sram_clock_tap_9) + top 1.452% (9.15 mV at u_walker2) = 1.819%, limit 2%: pass
  VSS: walker 0.350% (2.21 mV at sram_clock_tap_9) + top 1.416% (8.92 mV at u_walker0) = 1.766%, limit 2%: pass

Scan shift of the walker, its first chain and the verdict::

  chain 0 length 885 inversion 1 PASS
  SCAN SHIFT PASS

Scan shift of the top, its last chain and the verdict::

  chain 11 length 2139 inversion 1 PASS
  SCAN SHIFT PASS

The top's four-state run::

  scan_out unknown in 331 cycles after edge 5, chains 111111111011
  FOUR-STATE PASS

Floorplan targets and Vt share::

  check utilisation at placement start: pass (53.0%)
  check outline aspect: pass (445.39 x 556.74 um, W:H 0.800)
  check walker placement, channels and spine: pass (channels 9.94 to 10.03 um, spine 40.01 um)
  block (6 x walker + 1 x sukhona_fc): 3903 SLVT of 133638 cells, 2.9% (limit 32%); LVT 129549, RVT 186

What stays open
---------------

Nothing fails, and ``signoff/pending`` is empty. The weaknesses without a
check of their own are listed in the README and in the integration notes:
typical-only SRAM views, the delay lines' 4 to 14 ps past target at SS, the
route gate's count of earlier markers, the Liberty comparison without a
bar, the possible double count of SRAM power, the top's IR analysis drawing
walker current at the walker's pins, and flat timing's blind spot for a
walker port net missing from the walker's SPEF.

Release 1.1
===========

Release 1.1 is commit afcdcb7. The commits after it change only the README,
the documents and these records. Run s-4 cloned that commit into an empty
folder, with an empty ``build/``, and ran::

  make signoff SIGNOFF_FLAGS=--release

which rebuilt release 1.0 at both levels, built the key mask ECO of release
1.1 on the released top's final database, ran the sign-off command with its
release bars on the walker, the 1.0 top and the 1.1 top, and then the own
checks on both tops. It took 72 minutes on 15 cores (21:31 to 22:43 UTC).
Every timing figure rests on the SRAMs' typical-only views and is an
estimate.

Verdicts
--------

::

  SIGNOFF PASS walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sukhona_fc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sukhona_fc_eco: 31 passed; not applicable: antenna, rebuilt, faults

All three ``report.json`` files record ``"release": true``. The 1.1 top's
``frozen`` check applies and passed (ports, pins, pin order, outline,
placement and clock tree unchanged but for the 135 retired cells and the
six new sinks), and so did its goals (218 cells added, 135 removed, 634
nets rerouted, 625 M lookups/s with one walker masked).

Summary of the project's steps::

  SIGN-OFF SUMMARY
  walker-final       pass
  top-final          pass
  eco-final          pass
  walker-signoff     pass SIGNOFF PASS
  top-signoff        pass SIGNOFF PASS
  eco-signoff        pass SIGNOFF PASS
  eco-sinks          pass
  walker-scan-shift  pass
  top-scan-shift     pass
  top-four-state     pass
  flat-timing        pass
  ir-total           pass
  targets            pass
  macro-map-check    pass
  views              pass
  views-compare      pass
  eco-scan-shift     pass
  eco-four-state     pass
  eco-flat-timing    pass
  eco-ir-total       pass
  eco-targets        pass
  eco-views          pass
  eco-views-compare  pass

Release 1.0 rebuilt exactly
---------------------------

The final DEFs and netlists of both levels of release 1.0 and its
synthesised top netlist are equal byte for byte to those of run s-3, and
every sign-off figure of the walker and the 1.0 top equals s-3's but for
the simulators' run times. The top's GDS differs from s-3's in 1,080
bytes. ``scripts/gds_compare.py`` later compared the two files cell by cell
(shapes per layer, instances) and by an XOR of each of the 48 layers over
the whole hierarchy: 181 cells, 635,709 shapes and 910,992 instances, with
no structural difference and no polygon left by the XOR. The 1,080 bytes
lie in the library header (6) and in the 179 structure headers (1,074),
which hold the time stamps. The script was seen to fail on a copy with one
path moved by 0.1 um, at the top and inside the walker cell.

Main figures of the 1.1 top
---------------------------

Each sign-off figure of the 1.1 top in s-4 equals that of e-signoff-1 but
for the RTL simulation time, and the ECO's edits and final netlist are the
same files.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 top (s-4)
     - 1.1 top (s-4)
   * - setup, func SS
     - +146.3 ps
     - +140.5 ps
   * - hold, func FF
     - +10.0 ps
     - +10.0 ps
   * - setup, shift SS
     - +4,895.0 ps
     - +4,891.7 ps
   * - flat timing, func SS setup and hold
     - +96.6 ps, +30.1 ps
     - +96.6 ps, +30.1 ps
   * - static drop, VDD, walker plus top
     - 1.819%
     - 1.819%
   * - power, SS workload
     - 623.0 mW
     - 623.0 mW
   * - placed cells
     - 20,844
     - 20,927
   * - sustained lookups, six walkers and one masked
     - 750 M/s
     - 750 and 625 M/s

Release 1.2
===========

Release 1.2, the 1.1 GHz grade, is commit ef236de. The commits after it
change only the README, the documents and these records. Run s-5 cloned
that commit into an empty folder, with an empty ``build/``, and ran::

  make signoff SIGNOFF_FLAGS=--release

which rebuilt release 1.0 and the 1.1 ECO, signed off the walker, the 1.0
top and the 1.1 top with their own checks, then built both levels of the
1.1 GHz grade, signed them off and ran the grade's own checks. It took 106
minutes on 15 cores (03:57 to 05:43 UTC). Every timing figure rests on the
SRAMs' typical-only views and is an estimate.

Verdicts
--------

::

  SIGNOFF PASS walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sukhona_fc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sukhona_fc_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS walker_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sukhona_fc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All five ``report.json`` files record ``"release": true``, and the pending
list ``tb/pending`` is empty. The grade top's goals passed: 825 and 687.5 M
lookups/s (the bench's 750 and 625 times 1.1), latency 42 cycles, node loop
4 cycles, die 247,968 um2.

Summary of the project's steps, and the levels::

  1000  walker-final       pass
  1000  top-final          pass
  1000  eco-final          pass
  1000  walker-signoff     pass SIGNOFF PASS
  1000  top-signoff        pass SIGNOFF PASS
  1000  eco-signoff        pass SIGNOFF PASS
  1000  eco-sinks          pass
  1000  walker-scan-shift  pass
  1000  top-scan-shift     pass
  1000  top-four-state     pass
  1000  flat-timing        pass
  1000  ir-total           pass
  1000  targets            pass
  1000  macro-map-check    pass
  1000  level-views        pass
  1000  views-compare      pass
  1000  eco-scan-shift     pass
  1000  eco-four-state     pass
  1000  eco-flat-timing    pass
  1000  eco-ir-total       pass
  1000  eco-targets        pass
  1000  eco-views          pass
  1000  eco-views-compare  pass
  1100  walker-final       pass
  1100  top-final          pass
  1100  walker-signoff     pass SIGNOFF PASS
  1100  top-signoff        pass SIGNOFF PASS
  1100  walker-scan-shift  pass
  1100  top-scan-shift     pass
  1100  top-four-state     pass
  1100  flat-timing        pass
  1100  ir-total           pass
  1100  targets            pass
  1100  macro-map-check    pass
  1100  level-views        pass
  1100  views-compare      pass
  LEVELS
  walker           PASS release
  sukhona_fc       PASS release
  sukhona_fc_eco   PASS release
  walker_1100      PASS release
  sukhona_fc_1100  PASS release

Releases 1.0 and 1.1 rebuilt exactly
------------------------------------

The final DEFs and netlists of the walker, the 1.0 top and the 1.1 top,
the synthesized netlists of the walker and the 1.0 top, are equal byte for
byte to those of run s-4, and ``scripts/gds_compare.py`` found the 1.0
top's GDS equal to s-4's (181 cells, 635,709 shapes, no layer left by the
XOR). The grade's final DEFs, netlists and synthesized
netlists are equal to those of the sign-off runs w1100-signoff-3 and
t1100-signoff-2, and so are its sign-off figures.

Main figures of the grade
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``walker_1100``
     - ``sukhona_fc_1100``
   * - setup, ``func``, SS
     - +68.6 ps
     - +79.7 ps
   * - hold, FF
     - +13.6 ps
     - +10.1 ps
   * - setup, ``shift``, SS
     - +9,159.6 ps
     - +4,910.9 ps
   * - static IR drop
     - 0.392%
     - 1.299%
   * - power, SS, workload
     - 112.9 mW
     - 686.8 mW for the block
   * - cells placed
     - 19,508
     - 20,968

Excerpts of the grade's own checks
----------------------------------

Flat timing of both grade levels::

  flat func SS: setup WNS 77.4 ps, TNS 0.0 ps, hold WNS 31.5 ps, TNS 0.0 ps
  flat func FF: setup WNS 261.7 ps, TNS 0.0 ps, hold WNS 10.1 ps, TNS 0.0 ps
  crossing func SS setup: 108.4 ps from u_dispatcher.req_data[127]$_DFFE_PP_/QN to u_walker2/in_data[127]$_DFF_P_/D
  crossing func FF hold: 33.5 ps from u_walker1/u_rule_stage.resp_lower[8]$_SDFF_PP0_/QN to u_result_merge.g_queue[1].u_queue.storage[0][8]$_DFFE_PP_/D

Static drop of both levels::

  VDD: walker 0.392% (2.47 mV at sram_clock_tap_8) + top 1.276% (8.04 mV at u_walker1) = 1.668%, limit 2%: pass
  VSS: walker 0.368% (2.32 mV at sram_clock_tap_8) + top 1.299% (8.18 mV at u_walker0) = 1.667%, limit 2%: pass

Vt share::

  walker: 1308 SLVT of 19508 cells, 6.7% (limit 32%); LVT 18170, RVT 30
  sukhona_fc: 109 SLVT of 20968 cells, 0.5% (limit 32%); LVT 20857, RVT 2
  block (6 x walker + 1 x sukhona_fc): 7957 SLVT of 138016 cells, 5.8% (limit 32%); LVT 129877, RVT 182

What stays open
---------------

Nothing fails. The weaknesses of the grade without a check of their own
are listed in the README: the port budgets are held to a measurement that
no step compares with them, the walker's rule channels are close to full on
M2, and the top's M8 and M9 straps are at the deck's widest.

Release 1.3
===========

Release 1.3, the 1.1 GHz grade with spare cells, is commit ac4c9f3. The
commits after it change only the README, the documents and these records.
Run s-6 cloned that commit into an empty folder, with an empty ``build/``,
and ran::

  make signoff SIGNOFF_FLAGS=--release

which rebuilt release 1.0 and the 1.1 ECO with their sign-off and own
checks, then built both grade levels with their spares, signed them off,
ran the grade's own checks, and last built both grade levels without spares
and compared them with release 1.2. It took 101 minutes on 15 cores (10:07
to 11:48 UTC). Every timing figure rests on the SRAMs' typical-only views
and is an estimate.

Verdicts
--------

::

  SIGNOFF PASS walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sukhona_fc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sukhona_fc_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS walker_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sukhona_fc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All five ``report.json`` files record ``"release": true``, and the pending
list ``tb/pending`` is empty. Every step of
both grades passed: the summary is that of s-5 with ``spine-arrival`` in
both grades and ``release-1.2-rebuild`` at the end of the grade's steps.

::

  1000  spine-arrival      pass
  1100  spine-arrival      pass
  1100  targets            pass
  1100  release-1.2-rebuild pass
  LEVELS
  walker           PASS release
  sukhona_fc       PASS release
  sukhona_fc_eco   PASS release
  walker_1100      PASS release
  sukhona_fc_1100  PASS release

Rebuilt exactly
---------------

The final DEFs and netlists of the walker, the 1.0 top and the 1.1 top are
equal byte for byte to those of s-5, and ``scripts/gds_compare.py`` found the
1.0 top's GDS equal to s-5's (48 layers XORed, none differ). The grade's
final DEFs and netlists with spares are equal to those of the sign-off runs
w1300-signoff-2 and t1300-signoff-2, and so are its sign-off figures.
Release 1.2's layouts were rebuilt without spares and compared, not signed
off again::

  walker_1100.def: equal
  walker_1100.v: equal
  sukhona_fc_1100.def: equal
  sukhona_fc_1100.v: equal
  RELEASE CHECKSUMS EQUAL: 4 files

Excerpts of the grade's own checks
----------------------------------

Spare check in ``make targets``::

  spares: 42 clusters, 756 cells
  clusters by region: band 14, node_channel_0 1, node_channel_1 1, node_west 11, rule_channel_0 3, rule_channel_1 3, west_strip 9
  largest distance to a cluster: 17.59 um, limit 20 um, rebuffer3567 at (72.117, 172.125) to cluster 02 at (64.930, 156.075), 20045 standard cells
  spare check: pass
  spares: 74 clusters, 1332 cells
  clusters by region: south 68, spine_row1 2, spine_row2 2, spine_row3 2
  spare check: pass

Scan chains::

  traced 3627 of 3627 scan flops (84 of 84 spare flops), 0 flip-flops without scan
  traced 26316 of 26316 scan flops (652 of 652 spare flops), 0 flip-flops without scan

Spine bars, 1.1 GHz grade and then 1.0 GHz grade::

  spine SS bar input_max 504.0 <= 620.0 pass u_walker2/req_data[90]
  spine SS bar output_max 581.6 <= 655.0 pass u_walker0/resp_valid
  spine FF bar input_min 21.4 >= 20.0 pass u_walker1/req_valid
  spine SS bar input_max 539.3 <= 720.0 pass u_walker3/req_data[86]
  spine SS bar output_max 605.3 <= 720.0 pass u_walker2/resp_valid
  spine FF bar input_min 23.7 >= 20.0 pass u_walker1/req_valid

Flat timing and drop::

  flat func SS: setup WNS 44.0 ps, TNS 0.0 ps, hold WNS 30.2 ps, TNS 0.0 ps
  flat func FF: setup WNS 234.3 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps
  VDD: walker 0.419% (2.64 mV at _15370_) + top 1.280% (8.07 mV at u_walker1) = 1.699%, limit 2%: pass
  VSS: walker 0.372% (2.34 mV at remap5935) + top 1.303% (8.21 mV at u_walker0) = 1.675%, limit 2%: pass

Vt share::

  walker: 1680 SLVT of 20803 cells, 8.1% (limit 32%); LVT 19093, RVT 30
  sukhona_fc: 276 SLVT of 22813 cells, 1.2% (limit 32%); LVT 22533, RVT 4
  block (6 x walker + 1 x sukhona_fc): 10356 SLVT of 147631 cells, 7.0% (limit 32%); LVT 137091, RVT 184

What stays open
---------------

Nothing fails. The weaknesses of the spares without a check of their own
are listed in the README: the walker's reach at the rule channels' closed
ends, a top cluster moved in legalization, the setup that the south
clusters cost, and a base on which no metal-only change has been tried.


Release 1.4
===========

Release 1.4, the key mask read as a metal-only change of the 1.1 GHz top,
is commit f474e47. Run s-7 cloned that commit into an empty folder, with an
empty ``build/``, and ran::

  make signoff SIGNOFF_FLAGS=--release

which rebuilt releases 1.0 and 1.1 with their sign-off and own checks, the
1.1 GHz grade with its spares, compared that rebuild with release 1.3's own
build, made the change on it, and signed off and checked all six levels.
It took 114 minutes on 15 cores (16:46 to 18:40 UTC). Every timing figure
rests on the SRAMs' typical-only views and is an estimate.

Verdicts
--------

::

  SIGNOFF PASS walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sukhona_fc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sukhona_fc_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS walker_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sukhona_fc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL sukhona_fc_1100_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The changed top fails on one item alone::

  FAIL  frozen       12 of 13 items passed, 82 s
        fail layer/M1: 132 changes: _00135_ (VIA12 new at 222.507 0.891), _00136_ (VIA12 new at 222.021 9.603), ...

Every own step of both grades passed, the release 1.4 steps included:

::

  1100  release-1.3-rebuild pass
  1100  mask-read-final    pass
  1100  release-1.2-rebuild pass
  1100  mask-read-wiring   pass
  1100  mask-read-masks    pass
  1100  mask-read-signoff  FAIL SIGNOFF FAIL
  1100  mask-read-scan-shift pass
  1100  mask-read-four-state pass
  1100  mask-read-flat-timing pass
  1100  mask-read-spine-arrival pass
  1100  mask-read-ir-total pass
  1100  mask-read-targets  pass
  1100  mask-read-views    pass
  1100  mask-read-views-compare pass

Rebuilt and compared
--------------------

The rebuilt grade equals release 1.3's own build of run s-6::

  walker_1100.def: equal
  walker_1100.v: equal
  walker_1100.gds: equal
  sukhona_fc_1100.def: equal
  sukhona_fc_1100.v: equal
  sukhona_fc_1100.gds: equal
  RELEASE CHECKSUMS EQUAL: 6 files

Release 1.2's layouts rebuilt without spares equalled its checksums as in
s-6. The changed top's final DEF and netlist equal those of sign-off run
t1400-signoff-2 byte for byte, and its GDS equals that run's with the dates
blanked, so the figures of ``runs/mask_read_1400.rst`` are those of s-7.

Excerpts of the change's own checks
-----------------------------------

::

  WIRING UNCHANGED: 22252 nets compared, 140 listed nets excluded
  MASKS CHANGED: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 (10 layers)
  MASK CHANGES WITHIN ALLOWED LAYERS
  flat func SS: setup WNS 40.8 ps, TNS 0.0 ps, hold WNS 30.2 ps, TNS 0.0 ps
  flat func FF: setup WNS 233.4 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps
  spine SS bar input_max 505.2 <= 620.0 pass u_walker2/req_data[90]
  spine SS bar output_max 580.7 <= 655.0 pass u_walker0/resp_valid
  spine FF bar input_min 22.2 >= 20.0 pass u_walker4/rst_n

What stays open
---------------

Run s-7 did not sign release 1.4 off. The frozen check counts a via under
every layer that it touches, so the 132 VIA12s of the rewired pins are M1
wiring of their nets, while the M1 mask itself is unchanged. The check
behaves as its notes say, and the fault was the frozen table, which kept M1
for every net. Run s-8 below signs the change off with the change's own
nets excepted on M1.


Release 1.4, signed off
=======================

Commit b8da91d adds the frozen table's M1 exceptions of the change's own
nets (``signoff/sukhona_fc_1100_eco_frozen.toml``, written by
``eco/mask_read/frozen_except.py``) and the step ``mask-read-except``,
which compares that list with a fresh one before the sign-off. Nothing of
the change's layout, spares, netlist or checksums moved. Run s-8 cloned
that commit into an empty folder, with an empty ``build/``, and ran::

  make signoff SIGNOFF_FLAGS=--release

It took 107 minutes on 15 cores (19:57 to 21:44 UTC). Every timing figure
rests on the SRAMs' typical-only views and is an estimate.

Verdicts
--------

::

  SIGNOFF PASS walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sukhona_fc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sukhona_fc_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS walker_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sukhona_fc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sukhona_fc_1100_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every level's report has ``"release": true``. The changed top's frozen
check::

  PASS  frozen       14 of 14 items passed, 74 s
          note: layer/M1: frozen.except allows 132 changes

Every own step of both grades passed, 24 of the 1.0 GHz grade and 29 of
the 1.1 GHz grade. The release 1.4 steps::

  1100  release-1.3-rebuild pass
  1100  mask-read-final    pass
  1100  release-1.2-rebuild pass
  1100  mask-read-wiring   pass
  1100  mask-read-masks    pass
  1100  mask-read-except   pass
  1100  mask-read-signoff  pass SIGNOFF PASS
  1100  mask-read-scan-shift pass
  1100  mask-read-four-state pass
  1100  mask-read-flat-timing pass
  1100  mask-read-spine-arrival pass
  1100  mask-read-ir-total pass
  1100  mask-read-targets  pass
  1100  mask-read-views    pass
  1100  mask-read-views-compare pass

Rebuilt and compared
--------------------

The rebuilt grade equals release 1.3's build of run s-6
(``RELEASE CHECKSUMS EQUAL: 6 files``), and release 1.2's layouts rebuilt
without spares equal its checksums. Every final DEF of s-8 equals s-7's
byte for byte, and the changed top's netlist and GDS (dates blanked) equal
s-7's, so the figures of ``runs/mask_read_1400.rst`` hold for s-8.

::

  frozen_except.py: 132 of 140 listed nets change M1
  WIRING UNCHANGED: 22252 nets compared, 140 listed nets excluded
  MASKS CHANGED: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 (10 layers)
  MASK CHANGES WITHIN ALLOWED LAYERS
  flat func FF: setup WNS 233.4 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps

What stays open
---------------

Nothing fails. The weaknesses of the change (its mapping's reliance on
release 1.3's netlist structure, the side chain of the opcode 6 decode that
was not budgeted, whole-net rerouting, the untried repair by spare buffers
and spare flops) and the repeated cell shapes of every top GDS are listed
in the README.


The 1.1 GHz top at its own clock
================================

Commit d219721 makes the grade top's stages after the clock tree read the
grade's own flow constraints (``runs/top_clock_1100.rst``), and commit
759cd2b adds ``make flow-clock`` to both grades and takes
``release-1.2-rebuild`` and ``release-1.3-rebuild`` out of ``make
signoff``, since they compare with the handed-off builds. Run t1600-old-1
rebuilt the handed-off releases at commit e0e2a49 on this machine: release
1.2's 4 files and release 1.3's 6 files equal their checksums.

Run s-9 built the grade at commit d219721 (the layouts of t1600-flow-1) and
was stopped after the 1.0 GHz walker's sign-off (SIGNOFF PASS), so that the
release run could start from the commit with the regenerated except list
and spare map.

Run s-10 cloned commit b3be4ba into an empty folder, with an empty
``build/``, and ran ``make signoff SIGNOFF_FLAGS=--release``. It took 141
minutes on 15 cores beside a CI trial. Every step of the 1.0 GHz grade
passed (25), and every level but ``sukhona_fc_1100`` gave SIGNOFF PASS
under the release bars. The grade top failed its ``record`` item alone,
because ``runs/signoff.csv`` still held the handed-off setup figure::

  FAIL  record       23 of 24 items passed, 0 s
          fail setup_slack_ns: 0.13065, recorded as 0.044846 (within 0.0182)
  SIGNOFF FAIL sukhona_fc_1100 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every other step of the 1.1 GHz grade passed. The grade's final DEFs and
netlists equal t1600-flow-1's byte for byte and its GDS files with their
dates blanked, and the grade walker's DEF, netlist and GDS equal the
handed-off ones of t1600-old-1. ``signoff run --only slack --record`` on
both 1.1 GHz tops then renewed their slack figures (commit 453dd25).

Run s-11 cloned commit 453dd25 into an empty folder, with an empty
``build/``, and ran::

  make signoff SIGNOFF_FLAGS=--release

It took 151 minutes on 15 cores. Every timing figure rests on the
SRAMs' typical-only views and is an estimate.

Verdicts
--------

::

  SIGNOFF PASS walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sukhona_fc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sukhona_fc_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS walker_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sukhona_fc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sukhona_fc_1100_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every level's report has ``"release": true``, and every own step of both
grades passed, 25 of the 1.0 GHz grade and 28 of the 1.1 GHz grade,
``flow-clock`` among them in both.

Figures
-------

::

  pass top/4_cts: build/sukhona_fc_1100/results/asap7/sukhona_fc/base/4_cts.sdc clocks clk at 909 ps
  pass top/5_1_grt: build/sukhona_fc_1100/results/asap7/sukhona_fc/base/5_1_grt.sdc clocks clk at 909 ps
  PASS  frozen       14 of 14 items passed, 108 s
          note: layer/M1: frozen.except allows 136 changes
  frozen_except.py: 136 of 140 listed nets change M1
  WIRING UNCHANGED: 22030 nets compared, 140 listed nets excluded
  MASKS CHANGED: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 (10 layers)
  MASK CHANGES WITHIN ALLOWED LAYERS
  flat func SS: setup WNS 53.3 ps, TNS 0.0 ps, hold WNS 30.1 ps, TNS 0.0 ps
  spine FF bar input_min 20.5 >= 20.0 pass u_walker4/rst_n
  VDD: walker 0.419% (2.64 mV at _15370_) + top 1.280% (8.06 mV at u_walker1) = 1.699%, limit 2%: pass

The lines are those of s-10, whose layouts s-11 rebuilt byte for byte (every final DEF and netlist, and every GDS with its dates blanked).

What stays open
---------------

Nothing fails. The changed top's worst setup path, the opcode 6 decode
side chain, has +26.9 ps, under the 30 ps aimed at, and the grade built
without spares at 909 ps is not signed off. Both are listed in the README
with the earlier weaknesses.
