Partition placement
===================

``bpf_partition`` was synthesized with ORFS (Yosys, ABC area script, abc buffers removed) and
carried through the project's floorplan, scan replacement, power grid and placement stages.
Runs 1 and 2 of the run table.

Queue depth
-----------

``FM_QUEUE_DEPTH`` sizes the three frame-memory queues. The refill time sets its lower limit
at 5 (Bedstraw-BPF specification, section Refill time), and the plan asks for the depth that
comes nearest 16,000 cells. Synthesis at each depth gave these counts, without buffers and
tie cells:

.. list-table::
   :header-rows: 1

   * - ``FM_QUEUE_DEPTH``
     - 5
     - 6
     - 7
     - 8
   * - Cells
     - 15,907
     - 17,392
     - 18,131
     - 19,319

Depth 5 is kept. As synthesized (commit a954793) the partition has 17,011 cells with buffers,
including the four SRAMs and 72 clock gates, and about 5,100 flip-flops against the 4,500 of
the plan. The floorplan stage then adds one tie cell for each flip-flop without a reset.

Results
-------

Utilization counted as (standard cells + SRAMs) / core is 53.0% on the 1,360 x 1,545 um
outline. Run 2 added ``repair_design`` and legalization to the placement stage, so that the
slack is judged on buffered nets.

.. code-block:: text

   tns max 0.000
   wns max 0.000
   worst slack max 0.150
   worst slack min -0.732
   Design area 1081325 um^2 53% utilization.

The SRAM read path leaves 0.89 ns. The macro's clock-to-output is 6.83 ns at the slow corner,
and the capture flip-flop sits on ``A_DOUT`` with no logic in between:

.. code-block:: text

   0.000 ^ u_code_memory/g_macro[1].u_sram/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   6.827 ^ u_code_memory/g_macro[1].u_sram/u_macro/A_DOUT[12] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   6.836 ^ u_code_memory/slot_read_data[76]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   7.728   data required time
   0.892   slack (MET)

The diffuser's error input is the worst path of the level. ``err_in_parity`` arrives 3.8 ns
into the cycle (the budget of the hop from the west neighbour's ``err_out`` register) and
gates the line start, which reaches the residual queue's counter:

.. code-block:: text

   3.800    3.800 ^ input external delay
   3.959 ^ _202_/Y (sg13g2_xnor2_1)
   ...
   7.569 v u_fm_interface/u_residual_queue/count[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   7.719   data required time
   0.150   slack (MET)

Open
----

* Hold: the SRAM data inputs miss hold by up to 0.73 ns with ideal clocks, because the macro
  needs 0.43 ns of hold on ``A_DIN`` at the fast corner. This is left to hold repair after
  the clock tree, with the SRAM clock given early skew as the plan allows.
* The line-start enable from ``err_in`` fans out through the residual queue. If the clock
  tree eats the 0.15 ns, the enable should be registered inside the partition and the
  budget rederived.
* Between 150 and 215 cells per SRAM lay inside the halo band before legalization; the
  floorplan check counts keep-outs by their cut rows.
* The picture (``partition_place.png``) shows the four SRAMs stacked on the east side with the
  80 um middle channel, and the logic in the west column and the upper region.
