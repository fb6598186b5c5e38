Fourteenth pass: release 1.4, ring node and a racing reset
==========================================================

Release 1.4 changes one unit of the top, ``register_ring``, and builds the top again around the
partition of release 1.3. The partition's sources and scripts did not change, and its rebuild
gave release 1.3's figures again.

The fault
---------

A ``clk`` reset that entered after the ``clk``-side access, while the node's request was still
raised, was answered with status 0x01 and the access was lost. The acknowledge and the ready
flag fall together at the reset and pass synchronizers of the same depth, so the node saw the
acknowledge at the first ``ring_clk`` edge while the ready flag still read 1. In a write of
``UNIT_LENGTH_LO`` with the reset 4 ``clk`` cycles after the acknowledge, the reply was
``40 02 55 01`` and the register read its reset value 0xE0 afterwards. The same held for a
reset 3 to 14 cycles after the acknowledge.

The fix (3d36421) holds the reply for three ``ring_clk`` edges after the acknowledge (state
``CONFIRM``). A reset that entered before the acknowledge edge clears the ready flag at the
latest at the third of them, one edge of metastability included. When the flag falls in them
the node goes back to ``HANDSHAKE`` with status [1], raises the request again once the
acknowledge has fallen, and the ``clk`` side performs the access after the reset.

``tb/unit/ring_reset_race_tb.sv`` runs the node alone and sweeps an 8-cycle ``clk`` reset over
100 offsets of a write, a read and a counter clear:

.. code-block:: text

   node before the fix:  300 accesses checked, 68 errors   RING RACE FAIL
   node after the fix:   300 accesses checked, 0 errors    RING RACE PASS

   ERROR 17331000: kind 0 offset 8: reset while the request was raised, reply 40025d01
   ERROR 17331000: kind 0 offset 8: UNIT_LENGTH_LO e0 after the race, wrote 5d

A node that holds its reply for two edges also passes, because Verilator models no
metastability. One edge gave 33 errors.

Each access now takes three ``ring_clk`` cycles more. The bench's workload run took 612,450
cycles instead of 612,104, and the ``refused`` run counted 2,739 refusals instead of 2,667,
because its holds wait on ring accesses. Both are bench figures of sign-off's ``record`` check,
which failed on the second by 2.7% and was given the new figures (50fab11).

The build
---------

The machine's build folder was empty, so ``make`` built both levels from the start. The
partition (run partition 23) took 33 minutes and the top (run top 24) 55 minutes. The top's
global route had no overflow, the detailed router ended with no violation, and the routed ECO's
diode rounds left no antenna net, so the Metal2 diode step of ``flow/antenna_procs.tcl`` had
nothing to do.

Sign-off
--------

``make signoff-partition SIGNOFF_FLAGS=--release`` at 50fab11 passed 30 checks with release
1.3's figures (11.172 mW, setup +0.116 ns, hold +0.037 ns), and its ``record`` check passed on
release 1.3's rows. ``signoff run --record --only bench,size,placement,routing,power,slack,
constrained,exceptions,sdc`` and ``--only power`` beside the partition's run wrote the top's
figures (87258b6). ``make -j2 signoff-top antenna-strict-top SIGNOFF_FLAGS=--release`` then
passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 864 s
         note: not a full proof: 4 of 18270 compare points rest on 20000 random cycles
         (u_register_ring.request_header[0], u_register_ring.request_header[1], ...)
   PASS  mutants      2 of 2 items passed, 1010 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS bpf_top: 31 passed; not applicable: frozen, rebuilt, faults
   RESULT antenna strict gate shapes 0 over 220: 0, between 200 and 220: 0

``make own-checks`` passed: flat clock, flat timing, targets, reset X check and scan check.
``make signoff-extra-drc`` passed on both levels (862 rules, partition 1,046 s, top 4,090 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 23
     - Top 24
   * - Setup at slow, top and flat
     - +0.033 ns
     - +0.098 ns
   * - Hold, top and flat
     - +0.057 and +0.037 ns
     - +0.057 and +0.037 ns
   * - Flat clock at slow, latest sink and skew
     - 5.078 and 0.594 ns
     - 4.979 and 0.596 ns
   * - Block power
     - 67.24 mW
     - 66.49 mW
   * - Top clock slew at typical
     - 69.5 ps
     - 77.1 ps
   * - Hold buffers of the top
     - 7.26%
     - 6.51%
   * - Synthesized cells of the top
     - 19,318
     - 19,309

The top's placement moved with its netlist, and the flat insertion delay gained 99 ps of
margin. The ``rtl`` check rests 4 compare points on random cycles, all ``request_header`` bits
of the ring node, where top 23 rested 3.

Views, ring clock and port budgets
---------------------------------

``make handoff`` wrote the views of both levels from runs partition 23 and top 24 (364 MB) and
read them back:

.. code-block:: text

   PASS  LEF antenna areas on all 587 signal pins
   PASS  GDS bpf_partition cell holds 240106 shapes on 13 layers, bpf_partition.gds 240106 on 13
   PASS  Liberty slow: clk insertion delay 4.199 to 4.748 ns
   PASS  model: clock to dmd_valid 2.251 ns at fast, 3.317 ns at typ
   PASS  bpf_top.pwr.v links with 33163 instances, 33163 of them on VDD
   PASS  SDC func: clk period 8.333 ns (expected 8.333)
         worst setup slack at slow 0.099 ns
   HANDOFF CHECK PASSED

``make check-handoff-bad`` failed on each of its broken views, as it must. Release 1.3's views
were built again from commit 62d969e in a worktree of their own (``make``, then the LEF session
of ``scripts/handoff_views.tcl`` on its top). That partition's views are byte-equal to
partition 23's, and its top synthesized to release 1.3's 19,318 cells.
``make check-lef-pins`` against them:

.. code-block:: text

   589 pins in the reference, 589 in the candidate, 0 differing
   note: antenna data differ on 128 pins, shapes aside
   LEF PINS EQUAL
   411 pins in the reference, 411 in the candidate, 0 differing
   note: antenna data differ on 0 pins, shapes aside
   LEF PINS EQUAL

The README's ``ring_clk`` row was read from the release run's own timing reports of top 24
(``timing/<mode>/<corner>/sta.tsv``), with each endpoint and startpoint given the clock of its
register or port. The least setup slack is +3.623 ns at slow, on the crossing from
``request_address[1]`` into ``read_data_hold[1]``, which ``set_max_delay`` bounds to one
``clk`` period. Within ``ring_clk`` setup is +20.320 ns. The least hold slack is +0.138 ns at
fast, from ``reply_status[1]`` into the scan input of ``request_header[5]``. The flat report
of both netlists (``make flat-report``) gives the same figures.

``make port-budgets`` on top 24's flat report left ``doc/budgets.rst`` unchanged (21
findings). Each figure of the ``port_budgets`` pending row was then checked by hand against
the flat report's port lines and the budgets of ``constraints/bpf_partition.sdc``, such as
``wr_idle`` of u_partition_3: 2.4 ns budget less 1.985 ns outside, 0.415 ns of margin.

A slip in the build folder
--------------------------

The LEF session on release 1.3's top was started from a shell that had loaded that worktree's
settings, and ``make check-lef-pins`` in the repository then inherited them. It synthesized
both levels with the other worktree's settings and stopped in the partition's floorplan. Both
levels were synthesized again with the repository's own settings: the partition's netlist
equals that of the 62d969e worktree (the source paths aside), and the top's holds 19,309 cells
and the four partitions, as recorded. Restoring the stage stamps then rebuilt the partition
from its floorplan (25 minutes). Its views are byte-equal to partition 23's, and its DEF,
netlists and parasitics equal the 62d969e worktree's. The top's databases were not touched.
The hand-off views had been written before the slip, from partition 23 and top 24 as built.
The LEF comparison ran with the views held as they were (``make -o``). Because the partition's
final database is now newer than the partition's sign-off parasitics, ``make handoff`` stops
until ``make signoff`` runs again, and ``make`` would build the top again.
