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

Not run
-------

``make handoff check-handoff`` and ``make check-lef-pins`` were not run on release 1.4.
Release 1.3's views were not kept on this machine, and the pin placement scripts did not change.
