Sign-off report excerpts
========================

Short excerpts of the two whole sign-off runs on the routed layouts, as the
sign-off command printed them. The full reports are rebuilt by
``make signoff`` and are not kept in the repository.

Walker, run w-signoff-4
-----------------------

Layout of commit 8b64d70, timing at SS, TT and FF in the modes ``func`` and
``shift``.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 20 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  structure    7 of 7 items passed, 33 s
  PASS  grid         7 of 7 items passed, 35 s
  PASS  design       14 of 14 items passed, 50 s
  PASS  crossings    2 of 2 items passed, 64 s
  PASS  equiv        6 of 6 items passed, 77 s
  PASS  rtl          6 of 6 items passed, 78 s
  PASS  bench        14 of 14 items passed, 86 s
  PASS  macros       11 of 11 items passed, 87 s
  PASS  coverage     3 of 3 items passed, 89 s
  PASS  parasitics   3 of 3 items passed, 93 s
  PASS  electrical   13 of 13 items passed, 94 s
  PASS  slack        36 of 36 items passed, 96 s
  PASS  corners      11 of 11 items passed, 96 s
  PASS  lvs          7 of 7 items passed, 127 s
  PASS  exceptions   3 of 3 items passed, 202 s
  PASS  clocks       10 of 10 items passed, 202 s
  PASS  constrained  19 of 19 items passed, 202 s
  PASS  sdc          20 of 20 items passed, 202 s
  PASS  routing      5 of 5 items passed, 290 s
  PASS  gatesim      22 of 22 items passed, 298 s
  PASS  mutants      2 of 2 items passed, 334 s
  PASS  drc          3 of 3 items passed, 348 s
  PASS  power        3 of 3 items passed, 364 s
  PASS  ir           2 of 2 items passed, 423 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  power_mw=102.42
  setup_slack_ns=0.000325
  hold_slack_ns=0.004909

Top, run t-signoff-2
--------------------

Layout of commit b915b09, the walkers by their Liberty views (``levels``
finds w-signoff-4 on the same GDS and RTL).

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 26 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    6 of 6 items passed, 27 s
  PASS  crossings    2 of 2 items passed, 47 s
  PASS  design       14 of 14 items passed, 51 s
  PASS  parasitics   3 of 3 items passed, 66 s
  PASS  slack        36 of 36 items passed, 66 s
  PASS  electrical   13 of 13 items passed, 66 s
  PASS  corners      11 of 11 items passed, 66 s
  PASS  rtl          6 of 6 items passed, 75 s
  PASS  equiv        6 of 6 items passed, 75 s
  PASS  bench        14 of 14 items passed, 77 s
  PASS  coverage     3 of 3 items passed, 78 s
  PASS  grid         7 of 7 items passed, 151 s
  PASS  exceptions   3 of 3 items passed, 218 s
  PASS  constrained  19 of 19 items passed, 220 s
  PASS  clocks       10 of 10 items passed, 224 s
  PASS  sdc          20 of 20 items passed, 237 s
  PASS  macros       7 of 7 items passed, 250 s
  PASS  gatesim      22 of 22 items passed, 254 s
  PASS  power        3 of 3 items passed, 302 s
  PASS  routing      6 of 6 items passed, 363 s
  PASS  mutants      2 of 2 items passed, 404 s
  PASS  lvs          7 of 7 items passed, 541 s
  PASS  ir           2 of 2 items passed, 638 s
  PASS  drc          3 of 3 items passed, 1466 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sukhona_fc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  power_mw=623.03
  setup_slack_ns=0.18714
  hold_slack_ns=0.009031

Notes of the top's run that bear on what is claimed:

::

  note: timed by the project's Liberty views as given, not flat: walker
  note: each walker counts with the 102.4 mW of its own run
  note: activity comes from a run without cell delays, so glitch power is left out

The paths inside the walkers are timed flat by ``make flat-timing``
(``scripts/flat_timing.tcl``).

End-to-end run s-1
------------------

``make signoff`` from a clean checkout of commit cdedf5e, with an empty
build folder and eight threads, took 42 minutes. Both final DEFs came out
byte for byte the same as those of w-signoff-4 and t-signoff-2, and so did
every sign-off figure. Its summary:

::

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

From the own checks of that run:

::

  flat func FF between registers: setup WNS 433.7 ps, hold WNS 9.0 ps
  flat func SS between registers: setup WNS 38.3 ps, hold WNS 26.8 ps
  VDD: walker 0.327% (2.06 mV at _17976_) + top 1.452% (9.15 mV at u_walker2) = 1.779%, limit 2%: pass
  VSS: walker 0.359% (2.26 mV at sram_clock_tap_9) + top 1.413% (8.90 mV at u_walker0) = 1.772%, limit 2%: pass
  block (6 x walker + 1 x sukhona_fc): 9397 SLVT of 129595 cells, 7.3% (limit 32%)

The SDCs set no limit on clock slew, so no own clock-pin slew check runs;
the sign-off run's own clock check measured 30.2 ps (walker) and 24.1 ps
(top) at the typical corner against 60 ps.
