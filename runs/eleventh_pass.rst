Eleventh pass: extra DRC rules, ECO 1 bench cases, CI time
==========================================================

This pass tried sign-off's extra DRC rules again on both tops of release 1.2, added two cases
of the ECO 1 review to the patched bench, and ran CI's sign-off checks side by side. The
layouts did not change: release 1.1's top is the database that ``make`` rebuilds (GDS MD5
``75e26e95``), and the ECO's top is that of run top 18e (``e4939cd5``).

Extra DRC rules, one flat deck
------------------------------

The three earlier runs were killed by the kernel when the flat deck and the main decks
together passed the machine's 47 GB. In this pass the two DRC runs had the machine to
themselves and 40 GB of swap in a file under ``/var/cache`` (70 GB later), so that no deck
could be killed for memory:

.. code-block:: text

   signoff run signoff/bpf_top.toml --only drc -j 2 --out /var/cache/rec/s11_top_drc
   signoff run signoff/bpf_top_eco1.toml --only drc -j 2 --out /var/cache/rec/s11_eco1_drc

With ``-j 2`` sign-off runs two decks at a time, the extra deck in one lane and the main decks
one after another in the other. The top's run ended in ERROR after 11,133 s:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11133 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every
           time-out); see /var/cache/rec/s11_top_drc/drc/extra.log

``gds/wires`` and ``gds/cells`` passed, and the main decks ran to their end (wells 1,180 s,
front 3,805 s, back 2,962 s). The extra deck was not killed this time. It held 17 to 24 GB
(resident and swapped), used its core the whole time and was stopped by sign-off's time-out of
180 minutes. With the ECO's run beside it the machine held up to 73 GB, 36 GB of it in swap,
with little paging once the cold layers were out. The ECO's run, started 56 minutes later,
would have met the same time-out and was stopped after 135 minutes.

Both configurations now set ``patience = 3``, which sign-off offers for large designs and which
triples every time-out (540 minutes for a deck). No limit changes with it.

Extra DRC rules, split
----------------------

With more than two cores, sign-off cuts the extra deck into six copies (the latch-up rules
LU.a, LU.d, LU.d1 and LU.c with LU.c1 each alone, the metal and via rules, and the rest) and
runs four decks at a time. Both runs were started with ``patience = 3``:

.. code-block:: text

   signoff run signoff/bpf_top.toml --only drc -j 4 --out /var/cache/rec/s11_top_drc_j4       (08:18)
   signoff run signoff/bpf_top_eco1.toml --only drc -j 3 --out /var/cache/rec/s11_eco1_drc_j3 (08:29)

Each copy held 3.5 to 20 GB, and the seven decks of both runs together about 65 GB, with up to
42 GB in swap and each deck at its full core. After 113 minutes none of the top's first four
copies (LU.a, LU.d, LU.c with LU.c1, and the rest) had finished, with the LU.d1 copy, the
metal copy and the three main decks still to run. So each latch-up rule alone takes longer
than two hours in flat mode on the 10.3 mm2 top, and one top needs an estimated four to six
hours at ``-j 4``.

The top's run ended at 13:50 after 19,887 s (331 minutes) with FAIL:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 19887 s
           fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: metal1_pin layer is
           Offgrid (All features are on a drawing grid of 5 nm)' at (5242.25, 1198.80) in bpf_top,
           (5242.25, 1199.40) in bpf_top, (5242.85, 1199.40) in bpf_top and 16381 more

All six copies of the extra deck ran to their end with no marker, so sign-off judged the kit's
extra rules on release 1.1's top and found nothing. The 16,384 markers (a round number, which
suggests a cap on the report) come from the main deck's back-end run (``back.lyrdb``), and the
back-end reports of both earlier ``-j 2`` runs hold the same 16,384, hidden there by their
ERROR. The release run's back-end report on a GDS of the same database held none, with the
same deck, the same switches and the same tiling script. The two ``checked.gds`` files that
sign-off wrote differ, and the cause was not found in this pass: it is the first item of the
next. The ECO's run was still in its main decks when this pass ended and was stopped with it.
So the extra rules stay a ``tool:`` row for the ECO's top, and the top's DRC with them now
stands as a FAIL with an unknown cause (``signoff/pending``, rows ``drc_extra_rules`` and
``drc_pin_offgrid``).

To judge them, start the top's run alone at the beginning of a long session, with swap of
about 40 GB, and the ECO's after it or beside it with swap of about 70 GB:

.. code-block:: text

   fallocate -l 40G /var/cache/swapfile && chmod 600 /var/cache/swapfile
   mkswap /var/cache/swapfile && swapon /var/cache/swapfile
   signoff run signoff/bpf_top.toml --only drc -j 4 --out build/signoff_drc/bpf_top

ECO 1 bench cases
-----------------

Two cases of the ECO 1 review that no run reached are now in the ``refused`` run of the patched
bench (design review, cases E3 and E5). Writes are held up to a ``vid_sof`` that cuts a frame at
row 4, column 390 and up to an early ``vid_eol`` at column 631 of row 3. The counter read 184
and 173, equal to the bench's own count, with the cutting ``vid_sof``'s hold not counted. A
clear at 0xFF under refusals in every cycle read 120, the 1 that the clear keeps included.
Each new check failed once on a broken copy (a clear at 0xFF that leaves 0 read 119, a counter
that stops at a taken ``vid_sof`` read 70). The cycle in which a pixel in error first becomes the
oldest held pixel cannot be refused, because ``vid_ready`` is high in every such cycle, so that
rule of the interface is not run.

Sign-off's bench, coverage and mutants passed on the patched copy
(``--only lock,design,bench,coverage,mutants -j 4``): line coverage 98.96%, branch coverage
99.06%, mutants 93.3% and 90% (control) with the four known survivors. The ECO's recorded bench
figures were renewed (``--only bench --record``): ``bench_refused_counted`` 1,417 to 2,667 and
``bench_refused_uncounted`` 740 to 768, with the new ``bench_refused_before_error`` (228) and
``bench_refused_unsure`` (1). The ``refused`` run grew from 533,813 to 546,059 cycles, and the
four runs took 50.0 and 63.2 s while the DRC runs shared the machine. The layout and the
ECO's netlist are unchanged, because the bench is not an input of the ECO stage.

CI time
-------

``.ci/run`` now calls ``make -j3 ci SIGNOFF_CORES=5``, so that the sign-off checks of the
partition, the top and the ECO run side by side. Their mutant checks used about five of twelve
cores each when run one after another. A clean clone of c5a7248 with an empty ``HOME``, its ``.ci/run`` set to
three jobs of three cores, passed CI in 27 minutes (26 m 54 s, 188 minutes of CPU) while the
first DRC runs held two cores and another sign-off run four. The serial CI took 31 minutes on a
quiet machine. The final setting of five cores each has not been timed on a quiet machine.

Not run
-------

Sign-off's extra DRC rules on the ECO's top to their end, the cause of the top's
``metal1_pin_Offgrid`` markers, density, and CI with five cores a job on a quiet machine.
