The 1.1 GHz top repaired at its own clock
=========================================

From the clock tree on, every stage of ``sukhona_fc_1100`` up to commit
e0e2a49 repaired timing against a 1000 ps clock, while sign-off timed it
at 909 ps. The grade's top settings include the 1.0 GHz settings and
override ``SDC_FILE``, but ``flow/sukhona_fc/clock_tree.mk`` exported
``TOP_FLOW_SDC`` as the fixed 1.0 GHz file ``constraints/sukhona_fc_flow.sdc``.
``post_cts.tcl`` sources that file before its repair, and its
``create_clock`` of the same name replaced the 909 ps clock. The clock tree
stage then wrote it into ``4_cts.sdc``, so global routing with its repair,
the route gate's setup floor, detailed routing (``5_1_grt.sdc``) and the
routed ECO, which reads ``5_1_grt.sdc``, all worked at 1000 ps. A top path
with up to 91 ps less slack than the repair target read as met at every
stage, and only sign-off, with ``sukhona_fc_1100_func.sdc``, saw it. The
signed-off figures of releases 1.2 to 1.4 stand, since sign-off used the
right constraints. The walker was right, because its ``FLOW_SDC`` follows
``SDC_FILE``.

The fix sets ``TOP_FLOW_SDC = $(SDC_FILE)`` (commit d219721), so the 1.0
GHz top reads the same file as before and the grade top reads
``constraints/sukhona_fc_1100_flow.sdc``. ``make flow-clock``
(``scripts/flow_clock.py``, a step of both grades in ``make signoff``)
fails unless the constraints that the clock tree stage sources, resolved
through the layout flow's own variables, ``4_cts.sdc``, ``5_1_grt.sdc`` and
the SDC that the routed ECO reads (and for the walker its ``LEVEL_SDC``)
clock ``clk`` at the period of the level's locked limits. No other level's
flow reads a constraint file of another grade: the 1.0 GHz ECO top reads
the 1.0 GHz files, and release 1.4's change the grade's own. All timing
rests on typical-only SRAM views and is an estimate.

Runs
----

- t1600-old-1: commit e0e2a49 cloned, ``make top-final GRADE=1100`` and
  ``make walker-final top-final GRADE=1100 SPARES=0`` with an empty
  ``build/``. ``make release-1.3-rebuild`` and ``make release-1.2-rebuild``
  found all 6 and all 4 files equal to runs s-6 and s-5, so the handed-off
  releases rebuild on this machine. ``make flow-clock GRADE=1100`` with the
  check of commit 759cd2b failed on this build::

    FAIL top/settings: .../constraints/sukhona_fc_flow.sdc clocks clk at 1000 ps, the level's period is 909 ps
    FAIL top/4_cts: build/sukhona_fc_1100/results/asap7/sukhona_fc/base/4_cts.sdc clocks clk at 1000 ps, the level's period is 909 ps
    FAIL top/5_1_grt: build/sukhona_fc_1100/results/asap7/sukhona_fc/base/5_1_grt.sdc clocks clk at 1000 ps, the level's period is 909 ps
    FAIL top/eco: build/sukhona_fc_1100/results/asap7/sukhona_fc/base/5_1_grt.sdc clocks clk at 1000 ps, the level's period is 909 ps
    flow_clock.py: 0 of 4 files at 909 ps

  The walker's five items passed at 909 ps.
- t1600-flow-1: ``make top-final GRADE=1100`` at commit d219721, empty
  ``build/``. Synthesis, floorplan and placement are those of t1600-old-1
  (the stages before the tree read ``SDC_FILE`` already), and the walker
  is unchanged. ``make flow-clock`` passed all nine items at 909 ps, and
  all nine at 1000 ps on the 1.0 GHz build.
- t1600-slack-1: ``signoff run signoff/sukhona_fc_1100.toml --only
  slack,sdc,clocks`` on t1600-flow-1's layout: all three passed, setup
  +130.7 ps at SS (``rx_data[13]`` into the rx skid register), hold +9.7 ps
  at FF.
- t1600-mask-1: ``make mask-read-final`` on t1600-flow-1's layout with
  t1600-slack-1's timing tables. The mapping is release 1.4's: 56
  endpoints, the same 48 spares, 140 nets, farthest spare 39.9 um, worst
  setup left after the budget 118.9 ps. The edit and the scratch route
  passed (0 routing violations). ``frozen_except.py`` now finds 136 of the
  140 nets changing M1, four more than on the old base, because those
  four tie nets are routed differently, so the committed except list was
  written again (commit b3be4ba). ``spare_map.py`` moved cluster 00's
  placed centre by 0.1 um and three used spares' distances by at most
  0.4 um, and ``doc/spare_map.rst`` was written again.
- s-10 and s-11: release runs, see ``release.rst``. s-10 (commit b3be4ba)
  failed only the grade top's ``record`` item, which still held the old
  setup figure. The slack figures of both tops were then recorded
  (``--only slack --record``, commit 453dd25), and s-11 ran from a clean
  clone of that commit.

Before and after
----------------

The flow's own figures of the grade top, from its logs, at the clock that
each stage applied, and the sign-off figures at 909 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - t1600-old-1 (e0e2a49)
     - t1600-flow-1 (d219721)
   * - clock in ``4_cts.sdc``, ``5_1_grt.sdc`` and the routed ECO
     - 1000 ps
     - 909 ps
   * - after the tree's repair, setup SS and hold FF
     - +145.0 ps, +5.8 ps (at 1000 ps)
     - +66.5 ps, +5.8 ps
   * - route gate, setup SS and hold FF
     - +110.7 ps, +7.5 ps (at 1000 ps)
     - +127.8 ps, +7.3 ps
   * - after the routed ECO, setup SS and hold FF
     - +125.6 ps, +10.2 ps (at 1000 ps)
     - +128.9 ps, +10.1 ps
   * - nets touched by the routed ECO
     - 367
     - 343
   * - buffers inserted and removed by the tree's repair
     - 514, 669
     - 509, 716
   * - components in the final DEF
     - 173,516
     - 173,031
   * - sign-off setup SS and hold FF at 909 ps
     - +44.8 ps, +9.9 ps (release 1.3, s-6 and s-8)
     - +130.7 ps, +9.7 ps (t1600-slack-1)

At 1000 ps the old flow's +110.7 ps at the route gate is about +20 ps at
909 ps, and the sign-off run, with its 5% derate, found +44.8 ps on the
``tx_ready`` port path. Repaired at 909 ps, the ``tx_ready`` paths have
+138.4 ps at sign-off (t1600-slack-1), and the worst path is an
``rx_data`` input into the rx skid register at +130.7 ps.

What it means for the releases
------------------------------

Releases 1.2, 1.3 and 1.4 were handed off with the top repaired at 1000
ps. Commit e0e2a49 builds them, and t1600-old-1 found releases 1.2 and 1.3
equal to their checksums (release 1.4's change has none and was not made
again there). Their sign-off stands. From commit d219721 on, ``make`` lays out the grade top again from
the clock tree on: the cells of the tree and of the repair, their places
and every layer above them differ from release 1.3's masks. Release 1.4's
change, being a metal-only change, fits only the masks it was made for,
so a chip that holds release 1.3's masks takes it from commit e0e2a49.
The tree's own build makes the same change on the new layout, so the
flow, the checks and the mapping of release 1.4 run on every release run
and keep working. ``release-1.2-rebuild`` and ``release-1.3-rebuild``,
which compare with the handed-off builds, left ``make signoff`` and pass at
commit e0e2a49. ``SPARES=0`` still builds the grade without spares, now
laid out at 909 ps, and no run signs it off.

Not done
--------

- No run of this tree rebuilt the handed-off releases: that takes commit
  e0e2a49 (t1600-old-1 did).
- The new layouts were not compared with the old ones beyond the figures
  above.
