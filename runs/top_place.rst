Top placement
=============

``bpf_top`` was synthesized with the partition as a black box and placed with the partition's
abstract (LEF and Liberty written from the placed partition) at the four fixed sites, 40 um
apart, in the 5,570 x 1,855 um block. Runs top 1 to top 4 of the run table.

Cause and fix
-------------

Run 1 missed by 1.01 ns (TNS -9.17 ns), all inside ``u_reset_sequencer``. The path ran from
``busy_count`` through about 25 levels of logic into ``scan_index`` and the scan's valid
flags, because the issue decision, the scan start and the next-state logic were decoded from
the same counter in one cycle.

The sequencer was restructured: the busy conditions became registers set one cycle early, the
scan start is decoded from registers alone, each block's due-time match is computed one cycle
ahead against a registered time plus one, and the field-boundary and dark compares became
registers. The schedule that the unit produces was compared cycle for cycle with the earlier
RTL on five short schedules and did not change.

Run 2 (global placement only) then read -2.28 ns, with slews of 1.8 to 2.4 ns on unbuffered
nets of 0.2 to 0.3 pF. The placement stage did not repair long nets, so the figure said more
about missing buffers than about logic depth. ``repair_design`` and legalization were added to
the stage. Run 3 read -0.476 ns, on two path classes: the display-frame setup computation
(``acc`` to ``setup_block``, 22 levels) and the earliest-due scan (``stage_due`` to
``second_due``). The setup search was rewritten to decide from a sign bit held in a flip-flop,
and the two earliest loads now sit in fixed registers with a flag for which is first. Run 4:

.. code-block:: text

   tns max -0.189
   wns max -0.189
   worst slack max -0.189
   worst slack min -2.690

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
   * - 1
     - first RTL
     - -1.01
     - -9.17
   * - 2
     - sequencer decisions registered
     - -2.284
     - -2.302
   * - 3
     - placement repairs long nets
     - -0.476
     - -0.738
   * - 4
     - setup search and scan restructured
     - -0.189
     - -0.189

Run 4 is within the 5% of the period (0.42 ns) that is allowed at placement. The remaining
path is the sequencer's shared adder, at about 15 levels.

``signoff run signoff/bpf_top.toml --early build/bpf_top/3_place.odb`` on run 4 passed lock,
sdc, constrained and exceptions in both modes:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 18 s
   PASS  exceptions   3 of 3 items passed, 18 s
   PASS  sdc          21 of 21 items passed, 19 s
   figures: timed_endpoints=15992 exceptions=12 excepted_endpoints=500 max_delays_ns=8.333

The partition's early run passes on its placed database in CI at every landing.

Open
----

* Hold reads -2.69 ns into the write stations and the DMD registers from the partition pins.
  The partition's abstract gives its outputs the arrival of its own clock tree while the top
  clock is still ideal, so the figure has no meaning before both trees exist. It is the
  first thing to read after the top's clock tree is built.
* The top has 16,242 cells as synthesized against the 10,000 of the plan, of which the
  sequencer is about 6,900 (15 blocks of due times and their comparators).
* Repair buffers stand in the channels between partitions (``top_place.png``). The channels
  are meant to be plain, so a placement blockage over them is needed before routing.
* Routing of the north strip (finding R9 of the plan's review) has not been run.
