Twelfth pass: the kit's extra DRC rules on both tops, and the cause of the off-grid markers
===========================================================================================

This pass found why the eleventh pass's DRC of release 1.1's top failed on
``metal1_pin_Offgrid``, and judged sign-off's DRC with the kit's extra rules on the partition,
on release 1.1's top and on ECO 1's top. The layouts did not change: the runs read the
databases that ``make`` rebuilds from the committed scripts, release 1.1's top (GDS MD5
``75e26e95``), the ECO's top of run top 18e (``e4939cd5``) and the partition of run partition 17
(``8fd0f7dc``).

The cause of the off-grid markers
---------------------------------

Sign-off takes a macro of the project's own as a black box in the DRC of the level above it
when it finds the macro's passing sign-off run (the Sign-off tool's help, section decks: Macros
and pads). It looks for that run next to its own output folder. The release run writes every
level into ``build/signoff_runs/``, so the top's run found the partition's run there and left
the partition out of the top's checked GDS (53 cells, 192 MB), with the note ``black boxes, not
checked inside: bpf_partition``. The eleventh pass's runs wrote into folders of their own under
``/var/cache/rec/``, found no partition run beside them, and so checked the partition's GDS
inside the top (206 cells, 230 MB), together with the kit's SRAMs that the partition holds. A
run on the partition itself takes those SRAMs as the kit's black boxes.

The 16,384 markers all lie in the kit's SRAM layout. ``scripts/offgrid_pins.py`` reads a GDS,
lists each cell whose own Metal1 pin shapes (layer 8/2) have a vertex off the 5 nm grid, and
matches a report's markers to their placed copies:

.. code-block:: text

   $PYTHON_EXE scripts/offgrid_pins.py /var/cache/rec/s11_top_drc_j4/drc/checked.gds \
       /var/cache/rec/s11_top_drc_j4/drc/back.lyrdb
   cell RM_IHPSG13_1P_BLDRV: off-grid shape (0.001,3.9;0.001,4.5;0.601,4.5;0.601,3.9) um
   bpf_top: 4096 placed off-grid shapes on 8/2
   /var/cache/rec/s11_top_drc_j4/drc/back.lyrdb: 16384 markers, 16384 touch a placed off-grid shape

The one shape is a pin box of the bit-line driver cell ``RM_IHPSG13_1P_BLDRV`` whose left edge
lies at x = 0.001 um. The kit's own GDS of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` holds it (the
script on the kit's file: 256 placed copies in one SRAM), so each of the 16 SRAMs brings 256
copies, and each copy gave four markers. The count is exact, not a cap on the report. On the
release run's checked GDS the script finds no off-grid shape and exits with 1, because no
marker then touches one. Every SRAM and partition placement is on the grid: the release runs'
``macros`` check found 0 macros off the 0.005 um grid at either level.

So the design's own shapes break no grid rule, and the markers come from the kit's SRAM,
which sign-off checks only at its pins and edges. A chip that checks the kit's SRAM layout
flat will see them; the integration notes say so.

The extra rules on each level
-----------------------------

``make signoff-extra-drc`` now runs sign-off's drc check without ``--release`` on the three
configurations, each into a folder beside the partition's release run in
``build/signoff_runs/``, and ``scripts/extra_drc_verdict.py`` reads the three reports: it
passes only on a passing drc check whose notes do not say that the extra rules were left out.
In this pass the same three commands ran side by side from 14:54, each with ``-j 4``:

.. code-block:: text

   signoff run signoff/bpf_partition.toml --only drc -j 4 --out build/signoff_runs/drc_extra_partition
   signoff run signoff/bpf_top.toml --only drc -j 4 --out build/signoff_runs/drc_extra_top
   signoff run signoff/bpf_top_eco1.toml --only drc -j 4 --out build/signoff_runs/drc_extra_eco1

.. list-table::
   :header-rows: 1

   * - Configuration
     - drc
     - Time
     - Black boxes
   * - ``bpf_partition`` (partition 17)
     - PASS, 3 of 3 items, 862 rules
     - 996 s
     - the kit's four SRAMs
   * - ``bpf_top`` (release 1.1's top, top 18)
     - PASS, 3 of 3 items, 862 rules
     - 3,831 s
     - ``bpf_partition``, passed in its release run
   * - ``bpf_top_eco1`` (top 18e)
     - PASS, 3 of 3 items, 862 rules
     - 3,901 s
     - ``bpf_partition``, passed in its release run

``gds/wires`` and ``gds/cells`` passed on each, and every one of the 292 rule lines of the six
extra-rule copies of each run reports 0 errors. The runs end in SIGNOFF PARTIAL, since
``--only drc`` leaves the other checks out; the verdict reads EXTRA DRC PASS. The release
runs passed the other checks of the same databases (``runs/tenth_pass.rst``). The three runs
together held at most 23 GB and used no swap, and the longest copy of each top's extra deck
(the rules outside latch-up and metal) took 59 minutes against 5.4 hours with the partitions
inside. Density was not checked.

The target itself then ran once, from 16:10, on the same databases, as commit b036390 writes it:

.. code-block:: text

   make -j3 signoff-extra-drc
   PASS  drc          3 of 3 items passed, 1033 s      (bpf_partition)
   PASS  drc          3 of 3 items passed, 4206 s      (bpf_top_eco1)
   PASS  drc          3 of 3 items passed, 4544 s      (bpf_top)
   EXTRA DRC PASS

It took 75 minutes 47 seconds, with the three runs side by side and their reports in
``build/signoff_runs/drc_extra_bpf_partition``, ``drc_extra_bpf_top`` and
``drc_extra_bpf_top_eco1``. The notes and the 862 rules are those of the runs above.

With the eleventh pass's flat run, in which the extra rules ran over the whole of release
1.1's top with the partitions and the kit's SRAMs inside and found no marker, the kit's extra
rules are now judged by sign-off on every level of both tops. The rows ``drc_extra_rules`` and
``drc_pin_offgrid`` are gone from ``signoff/pending``. The deep-mode runs of the same deck
(``make check-extra-rules-top`` and ``check-extra-rules-eco1``) stay as a quicker own look and
no longer stand in for sign-off.

The swap files that the eleventh pass needed were removed.

Not run
-------

Density.
